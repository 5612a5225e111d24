# ============================================================================
# route.tcl : global route, repair, detailed route
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 6_cts.odb $timing_corners 1 $timing_modes
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
proc global_overflow {text} {
  if {![regexp -line {^Total\s.*/\s*([0-9]+)\s*$} $text -> overflow]} {
    flow_error "the global route gave no congestion table"
  }
  return $overflow
}

estimate_parasitics -placement
tee -variable route_output -quiet [list global_route -allow_congestion -verbose \
  -guide_file $flow_dir/7_route.guide -congestion_report_file $report_dir/7_route.congestion.rpt]
set file [open $report_dir/7_route.global_route.rpt w]
puts $file $route_output
close $file
set overflow [global_overflow $route_output]
puts "Global route overflow: $overflow"
if {$overflow > $route_overflow_limit} {
  flow_error "global route overflow of $overflow, over $route_overflow_limit"
}

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
global_connect

tee -variable placement_check -quiet {check_placement -verbose}
if {[regexp -nocase {violation|error} $placement_check]} {
  puts $placement_check
  flow_error "placement is not legal after repair"
}
estimate_parasitics -global_routing
report_stage 7_route.global $timing_corners

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $report_dir/7_route.drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1

tee -variable antenna_output -quiet [list check_antennas -report_file $report_dir/7_route.antenna.rpt]
puts $antenna_output

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 7_route

# The ECO stage reroutes what the router left, so its faults do not stop the
# extraction here.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extraction_fault_options
write_spef $flow_dir/7_route.spef
foreach corner $timing_corners {
  read_spef -corner $corner $flow_dir/7_route.spef
}
report_stage 7_route $timing_corners
set drc_count [router_violations $report_dir/7_route.drc.rpt]
set file [open $report_dir/7_route.rpt a]
puts $file "Router DRC violations: $drc_count"
close $file
puts "Router DRC violations: $drc_count"

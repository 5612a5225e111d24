# ============================================================================
# eco.tcl : last timing, limit and router repairs on the routed design
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 7_route.odb $timing_corners 1 $timing_modes
set block [ord::get_db_block]
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers
foreach corner $timing_corners {
  read_spef -corner $corner $flow_dir/7_route.spef
}
report_stage 8_eco.before $timing_corners

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Cells that stay are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Hold buffers come last, and one drove its wire at 363 ps against the
# limit of 320 ps in the sign-off's extraction, so limits are repaired once
# more with a tenth in hand.
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets that the router left with violations are routed afresh
proc unroute {report} {
  set count 0
  foreach name [violating_nets $report] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "Nets routed afresh for router violations: $count"
}

unroute $report_dir/7_route.drc.rpt
global_route -end_incremental
global_connect

tee -variable placement_check -quiet {check_placement -verbose}
if {[regexp -nocase {violation|error} $placement_check]} {
  puts $placement_check
  flow_error "placement is not legal after the ECO"
}

# ----------------------------------------------------------------------------
# Detailed route of the changes
# ----------------------------------------------------------------------------
detailed_route -output_drc $report_dir/8_eco.drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1

# A net routed afresh at a macro's pins can take the track inside the macro
# again, so violations left are routed afresh for up to three more rounds.
for {set round 0} {$round < 3 && [router_violations $report_dir/8_eco.drc.rpt] > 0} {incr round} {
  global_route -start_incremental
  unroute $report_dir/8_eco.drc.rpt
  global_route -end_incremental
  detailed_route -output_drc $report_dir/8_eco.drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
}
save_stage 8_eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extraction_fault_options
write_spef $flow_dir/8_eco.spef
foreach corner $timing_corners {
  read_spef -corner $corner $flow_dir/8_eco.spef
}
report_stage 8_eco $timing_corners
set drc_count [router_violations $report_dir/8_eco.drc.rpt]
set file [open $report_dir/8_eco.rpt a]
puts $file "Router DRC violations: $drc_count"
close $file
puts "Router DRC violations: $drc_count"

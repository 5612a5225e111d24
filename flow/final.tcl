# ============================================================================
# final.tcl : final checks, views and reports
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 9_fill.odb $timing_corners 1 $timing_modes
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
tee -variable placement_check -quiet {check_placement -verbose}
if {[regexp -nocase {violation|error} $placement_check]} {
  puts $placement_check
  flow_error "placement is not legal"
}
check_supplies
check_macros
check_grid 10_final

drt::check_drc -output_file $report_dir/10_final.drc.rpt
set drc_count [router_violations $report_dir/10_final.drc.rpt]

tee -variable antenna_output -quiet [list check_antennas -report_file $report_dir/10_final.antenna.rpt]
set antenna_count 0
regexp -nocase {found\s+([0-9]+)\s+net violations} $antenna_output -> antenna_count

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Sign-off reads final.def and final.gds, and the netlist leaves out the
# cells that have no logic. An extraction left from an earlier run is
# deleted first, so that final.spef never stands beside a newer database.
file delete -force $flow_dir/final.spef
save_stage 10_final
file copy -force $flow_dir/10_final.odb $flow_dir/final.odb
file copy -force $flow_dir/10_final.def $flow_dir/final.def
write_verilog -remove_cells [concat $filler_cells $tap_master] $flow_dir/final.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/10_final.spef
file copy -force $flow_dir/10_final.spef $flow_dir/final.spef
foreach corner $timing_corners {
  read_spef -corner $corner $flow_dir/10_final.spef
}
report_stage 10_final $timing_corners

set file [open $report_dir/10_final.rpt a]
puts $file "Router DRC violations: $drc_count"
puts $file "Antenna violations: $antenna_count"
close $file
puts "Router DRC violations: $drc_count"
puts "Antenna violations: $antenna_count"

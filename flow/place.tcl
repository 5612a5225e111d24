# ============================================================================
# place.tcl : repair, detailed placement and a congestion route
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 4_place_global.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The port registers are legalized inside their strip regions and fixed
# there. Left free, the later legalizations pushed 78 of them sideways out
# of the strip, where the transmit groups abut the receive and quadrant ones.
detailed_placement
set strip_fixed 0
foreach group [[ord::get_db_block] getGroups] {
  if {[string match strip_* [$group getName]]} {
    foreach inst [$group getInsts] {
      $inst setPlacementStatus FIRM
      incr strip_fixed
    }
  }
}
puts "Port registers fixed in the south strip: $strip_fixed"

# The inclusive regions have placed the port registers and the register port,
# and they would keep repair and hold buffers away from those registers, so
# they are dropped here. The controllers' exclusive regions stay.
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  if {$region ne "NULL" && [$region getRegionType] ne "EXCLUSIVE"} {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
global_connect

tee -variable placement_check -quiet {check_placement -verbose}
puts $placement_check
if {[regexp -nocase {violation|error} $placement_check]} {
  flow_error "placement is not legal"
}
check_supplies
check_macros
check_grid 5_place
check_constraints 5_place

estimate_parasitics -placement
save_stage 5_place
report_stage 5_place

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable route_output -quiet [list global_route -allow_congestion -verbose \
  -skip_large_fanout_nets $congestion_fanout_limit \
  -guide_file $flow_dir/5_place.guide -congestion_report_file $report_dir/5_place.congestion.rpt]
set file [open $report_dir/5_place.route.rpt w]
puts $file $route_output
close $file

# Overflow is the last figure of the congestion table's total line
if {![regexp -line {^Total\s.*/\s*([0-9]+)\s*$} $route_output -> overflow]} {
  flow_error "the global route gave no congestion table"
}
set file [open $report_dir/5_place.rpt a]
puts $file "Global route overflow: $overflow"
close $file
puts [string range $route_output [string first "Final congestion report" $route_output] end]
puts "Global route overflow: $overflow"

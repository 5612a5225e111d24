# ============================================================================
# place_global.tcl : global placement and scan stitching
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 3_taps_scan.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own. They are added ahead of the
# placement, which then makes room for them along the south edge.
buffer_ports

# A timing-driven run that does not converge is repeated without timing.
# Both look at the congestion of trial routes, since the port buffers and
# registers crowd the south edge where the crossbar's quadrant buses leave.
set placed 0
if {$timing_driven} {
  if {[catch {global_placement -timing_driven -routability_driven -density $place_density \
                -routability_target_rc_metric $place_routing_aim} message]} {
    puts "Timing-driven placement failed: $message"
  } else {
    set placed 1
  }
}
if {!$placed} {
  global_placement -routability_driven -density $place_density \
    -routability_target_rc_metric $place_routing_aim
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_stitch.tcl]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
global_connect
check_supplies
check_macros
check_grid 4_place_global floorplan
check_constraints 4_place_global
estimate_parasitics -placement

save_stage 4_place_global
report_stage 4_place_global

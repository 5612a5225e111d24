# ============================================================================
# views.tcl : hand-off abstract, timing view and constraints
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set view       [flow_env VIEW_KIND lib]
set corner     [flow_env VIEW_CORNER SS]
set mode       [flow_env VIEW_MODE func]
set handoff_dir [flow_env HANDOFF_DIR $root/build/handoff]
set sdc_files  [list $root/constraints/$mode.sdc]
file mkdir $handoff_dir

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
# Each view is written in a session of its own with one corner loaded. With
# several corners in one session the fast view takes the slow delays.
read_libraries [list $corner]
read_db $flow_dir/final.odb
set clock_tree_built 1

# The timing view is written without the port drivers, which would count the
# slow library's clock driver into every arc.
if {$view eq "lib"} {
  rename set_driving_cell set_driving_cell_of_sdc
  proc set_driving_cell {args} {}
}
read_constraints
set_propagated_clock [all_clocks]
read_spef $flow_dir/10_final.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
switch $view {
  lib {
    write_timing_model -corner $corner -library_name ${design_top}_$corner \
      -cell_name $design_top $handoff_dir/${design_top}_$corner.lib
  }
  lef {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_top.lef
  }
  sdc {
    write_sdc -map_hpins $handoff_dir/${design_top}_$mode.sdc
  }
  default {
    flow_error "unknown view $view"
  }
}
puts "Wrote the $view view ($corner, $mode) to $handoff_dir"

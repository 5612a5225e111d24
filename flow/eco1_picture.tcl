# ============================================================================
# eco1_picture.tcl : close view of one receiver's ECO nets
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set unit [flow_env PICTURE_UNIT {g_link[0].u_link_rx}]

read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $flow_dir/final.def

# Nets that the ECO rerouted in this unit, from the stage's report
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set nets {}
set report [open $flow_dir/reports/eco1.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^\s+rerouted\s+(\S+)$} $line -> name]} {
    set plain [string map {\\ ""} $name]
    if {[string first $unit $plain] == 0} {
      lappend nets [$block findNet $name]
    }
  }
}
close $report
if {[llength $nets] == 0} {
  puts "FLOW ERROR: no rerouted net of $unit in the report"
  exit 1
}

# Area around the pins of those nets
set x_min 1e9
set y_min 1e9
set x_max -1e9
set y_max -1e9
foreach net $nets {
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set x_min [expr {min($x_min, $x / double($dbu))}]
    set y_min [expr {min($y_min, $y / double($dbu))}]
    set x_max [expr {max($x_max, $x / double($dbu))}]
    set y_max [expr {max($y_max, $y / double($dbu))}]
  }
}
set margin 3.0
set area [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
# Only the ECO's nets are drawn, over the cells, so that their new wiring shows
foreach net $nets {
  select -type Net -name [$net getName] -highlight 0
}
save_image -area $area -resolution 0.01 $flow_dir/eco1.region.png

# ============================================================================
# pictures.tcl : layout, density and congestion images
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage [flow_env PICTURE_STAGE 5_place]

read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $flow_dir/$stage.def

# Offscreen the view has no size of its own, so every image names its area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin 2.0
set area [list [expr {[$die xMin] / $dbu - $margin}] [expr {[$die yMin] / $dbu - $margin}] \
  [expr {[$die xMax] / $dbu + $margin}] [expr {[$die yMax] / $dbu + $margin}]]
set resolution [expr {([$die xMax] - [$die xMin]) / double($dbu) / 1600}]

proc picture {name} {
  save_image -area $::area -resolution $::resolution $::flow_dir/$::stage.$name.png
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
gui::save_display_controls
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit
picture layout

# Power grid on its own
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
picture grid
gui::restore_display_controls

# ----------------------------------------------------------------------------
# Density and congestion
# ----------------------------------------------------------------------------
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement GridX 5
gui::set_heatmap Placement GridY 5
gui::set_heatmap Placement rebuild
picture density
gui::set_display_controls "Heat Maps/Placement Density" visible false

# The congestion map comes from a route of this session, with the layers and
# capacity of the flow's own congestion route.
if {$stage in {4_place_global 5_place 6_cts}} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -skip_large_fanout_nets $congestion_fanout_limit
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  picture congestion
}

# ============================================================================
# floorplan.tcl : outline, rows, pins and macros
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $netlist
link_design $design_top
read_constraints
check_constraints 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
lassign [area_figures] cells cell_area macro_area
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Width over height is the aspect ratio, and both are whole sites and rows.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts [format "Cells %d, %.1f um2; macros %.1f um2; utilization %.2f %%" $cells $cell_area $macro_area \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each link has a column with the retry RAM on its outer side, a channel, and
# the reorder pair stacked over the request pair. Pins face the central
# column, so west columns are mirrored (MY) and east ones are not.
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc link_macros {link master count} {
  set found {}
  foreach cell [get_cells -quiet [format $::link_instance $link]] {
    if {[get_property $cell ref_name] eq $master} {
      lappend found [list [get_full_name $cell] [$::block findInst [get_full_name $cell]]]
    }
  }
  if {[llength $found] != $count} {
    flow_error "link $link has [llength $found] $master macros, not $count"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc place_column {insts x orientation top} {
  global block dbu macro_grid_y
  foreach inst $insts {
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set y [snap_down [expr {$top - $height}] $macro_grid_y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set top $y
  }
}

set core_llx $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
set centre [expr {$core_margin + $core_width / 2.0}]
set column_width [expr {($core_width - $central_width) / 4.0}]

foreach link {0 1 2 3} {
  set retry [link_macros $link $retry_master 1]
  set stack [concat [link_macros $link $reorder_master 2] [link_macros $link $request_master 2]]
  set retry_width [expr {double([[[lindex $retry 0] getMaster] getWidth]) / $dbu}]
  set stack_width [expr {double([[[lindex $stack 0] getMaster] getWidth]) / $dbu}]

  if {$link < 2} {
    set column_llx [expr {$core_llx + $link * $column_width}]
    set retry_x [snap $column_llx $macro_grid_x]
    set stack_x [snap [expr {$retry_x + $retry_width + $channel_width}] $macro_grid_x]
    set orientation MY
  } else {
    set column_urx [expr {$core_urx - (3 - $link) * $column_width}]
    set retry_x [snap [expr {$column_urx - $retry_width}] $macro_grid_x]
    if {$retry_x + $retry_width > $core_urx} {
      set retry_x [snap_down [expr {$core_urx - $retry_width}] $macro_grid_x]
    }
    set stack_x [snap [expr {$retry_x - $channel_width - $stack_width}] $macro_grid_x]
    set orientation R0
  }
  place_column $retry $retry_x $orientation $core_ury
  place_column $stack $stack_x $orientation $core_ury
}

check_macros

# Keep-outs around the macros
lassign $macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
foreach inst [macro_insts] {
  set x [expr {round($halo_x * $dbu)}]
  set y [expr {round($halo_y * $dbu)}]
  odb::dbBox_create $inst $x $y $x $y
}

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------
proc members {pattern} {
  set insts {}
  foreach cell [get_cells -quiet $pattern] {
    lappend insts [$::block findInst [get_full_name $cell]]
  }
  if {[llength $insts] == 0} {
    flow_error "no cell matches $pattern"
  }
  return $insts
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
  }
  return $area
}

proc region {name insts type llx lly urx ury} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set density [expr {[cell_area $insts] / (($urx - $llx) * ($ury - $lly))}]
  puts [format "Region %-10s %5d cells, %.0f %% of (%.1f %.1f) (%.1f %.1f)" \
          $name [llength $insts] [expr {100 * $density}] $llx $lly $urx $ury]
}

# Each clock controller sits under its clock pin, and the register port
# below them at the north edge.
set controller_bottom [expr {$core_ury - $controller_height}]
region lclk_ctrl [members $lclk_controller] EXCLUSIVE [expr {$centre - $controller_width}] \
  $controller_bottom $centre $core_ury
region cclk_ctrl [members $cclk_controller] EXCLUSIVE $centre $controller_bottom \
  [expr {$centre + $controller_width}] $core_ury

# Regions hold other cells out, so each is sized to its own cells. The
# register port is as wide as the central column.
set insts [members $register_port]
set height [expr {max($register_min_height, [cell_area $insts] / $central_width / $region_density)}]
set register_bottom [expr {$controller_bottom - $height}]
region reg_port $insts $region_type [expr {$centre - $central_width / 2.0}] $register_bottom \
  [expr {$centre + $central_width / 2.0}] $controller_bottom

# The crossbar gets no region. Held to the central column, its buses
# overflowed along the region's sides. Left free, it settles between the
# link columns of its own accord.

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc port_bits {ports} {
  global block
  set bits {}
  foreach port $ports {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $port} {
        lappend found [list -1 $name]
      } elseif {[regexp "^[string map {[ \\[ ] \\]} $port]\\\[(\[0-9\]+)\\\]\$" $name -> index]} {
        lappend found [list $index $name]
      }
    }
    if {[llength $found] == 0} {
      flow_error "no port matches $port"
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

proc track_x {layer x} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin count step
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set track [expr {round(($x * $dbu - $origin) / double($step))}]
  return [expr {double($origin + $track * $step) / $dbu}]
}

# Neighbouring pins alternate between the layers, so that each layer holds
# every other pin. The placer moves each pin onto the edge and reports it
# for every pin, so that message is held back here.
proc place_edge_pins {pins start pitch edge} {
  global die_height pin_layers
  foreach layer $pin_layers {
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] ne "VERTICAL"} {
      flow_error "$layer has no vertical tracks for pins on the $edge edge"
    }
  }
  set y [expr {$edge eq "south" ? 0.0 : $die_height}]
  set index 0
  suppress_message PPL 70
  foreach pin $pins {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    set x [track_x $layer [expr {$start + $index * $pitch}]]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
  unsuppress_message PPL 70
}

set south_pins [port_bits $south_ports]
set south_pitch [expr {$core_width / [llength $south_pins]}]
place_edge_pins $south_pins [expr {$core_llx + $south_pitch / 2.0}] $south_pitch south
puts [format "South edge: %d pins at %.3f um" [llength $south_pins] $south_pitch]

set west_pins [port_bits $north_west_ports]
set east_pins [port_bits $north_east_ports]
set centre_pins [port_bits $north_centre_ports]
set north_pins [concat $west_pins $centre_pins $east_pins]
set north_pitch [expr {$north_span / [llength $north_pins]}]
set north_start [expr {$centre - ([llength $west_pins] + [llength $centre_pins] / 2.0 - 0.5) * $north_pitch}]
place_edge_pins $north_pins $north_start $north_pitch north
puts [format "North edge: %d pins at %.3f um" [llength $north_pins] $north_pitch]

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pin [$bterm getName] is on no edge"
    incr unplaced
  }
}
if {$unplaced > 0} {
  flow_error "$unplaced pins are not placed"
}

save_stage 1_floorplan
report_stage 1_floorplan

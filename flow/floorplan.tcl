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

# The core is the outline frozen in the settings, whole sites and rows.
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  flow_error "core $core_width x $core_height um is not whole sites and rows"
}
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
# The pins face east under MY and west under R0
proc align_macro {x width orientation} {
  global macro_track_pitch macro_track_offset macro_pin_clearance
  if {$orientation eq "MY"} {
    set edge [expr {$x + $width + $macro_pin_clearance - $macro_track_offset}]
    set edge [expr {$macro_track_offset - $macro_pin_clearance + round($edge / $macro_track_pitch) * $macro_track_pitch}]
    return [format %.3f [expr {$edge - $width}]]
  }
  set edge [expr {$x - $macro_pin_clearance - $macro_track_offset}]
  return [format %.3f [expr {$macro_track_offset + $macro_pin_clearance + round($edge / $macro_track_pitch) * $macro_track_pitch}]]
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
    set orientation MY
    set column_llx [expr {$core_llx + $link * $column_width}]
    set retry_x [align_macro $column_llx $retry_width $orientation]
    if {$retry_x < $core_llx} {
      set retry_x [align_macro [expr {$column_llx + $macro_track_pitch}] $retry_width $orientation]
    }
    set stack_x [align_macro [expr {$retry_x + $retry_width + $channel_width}] $stack_width $orientation]
  } else {
    set orientation R0
    set column_urx [expr {$core_urx - (3 - $link) * $column_width}]
    set retry_x [align_macro [expr {$column_urx - $retry_width}] $retry_width $orientation]
    if {$retry_x + $retry_width > $core_urx} {
      set retry_x [align_macro [expr {$column_urx - $retry_width - $macro_track_pitch}] $retry_width $orientation]
    }
    set stack_x [align_macro [expr {$retry_x - $channel_width - $stack_width}] $stack_width $orientation]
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

# ----------------------------------------------------------------------------
# South strip
# ----------------------------------------------------------------------------
# A cell with one input and one output is a buffer or an inverter, and costs
# no depth. The search stops at a second register, since such a bit has no
# register of its own.
proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc port_register {bterm} {
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set facing [expr {$forward ? "in" : "out"}]
  set onward [expr {$forward ? "out" : "in"}]
  set found [dict create]
  set seen [dict create]
  set queue [list [list [$bterm getNet] 0]]
  while {[llength $queue] > 0 && [dict size $found] < 2} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[lsearch -exact [signal_iterms [$iterm getInst] $facing] $iterm] < 0} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set found [$inst getName] $inst
        continue
      }
      set single [expr {[llength [signal_iterms $inst in]] == 1 && [llength [signal_iterms $inst out]] == 1}]
      set next [expr {$depth + ($single ? 0 : 1)}]
      if {$next > $::strip_gate_depth} {
        continue
      }
      foreach other [signal_iterms $inst $onward] {
        lappend queue [list [$other getNet] $next]
      }
    }
  }
  if {[dict size $found] != 1} {
    return ""
  }
  set register [lindex [dict values $found] 0]
  if {!$forward && ![drives_only_ports $register]} {
    return ""
  }
  return $register
}

# An output register that also feeds logic, such as an arbiter's offer, stays
# with that logic. Loads on macros, such as the retry RAM's write data, may
# lie far off, and so may a hold mux back into the register itself, which
# synthesis may build of two gates (an AND into an AO21).
proc feeds_only {inst register {levels 2}} {
  foreach output [signal_iterms $inst out] {
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $register} {
        continue
      }
      if {$levels <= 1 || ![feeds_only [$iterm getInst] $register [expr {$levels - 1}]]} {
        return 0
      }
    }
  }
  return 1
}

proc drives_only_ports {register} {
  set queue [signal_iterms $register out]
  while {[llength $queue] > 0} {
    set queue [lassign $queue output]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {$inst eq $register || [feeds_only $inst $register]} {
        continue
      }
      if {[llength [signal_iterms $inst in]] != 1 || [llength [signal_iterms $inst out]] != 1} {
        return 0
      }
      lappend queue {*}[signal_iterms $inst out]
    }
  }
  return 1
}

proc pin_centre_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

# Ports are grouped by interface (lnk0_rx, qd0_req), and each group gets an
# inclusive region over its pins, from half a pin pitch beyond its outer pins.
set strip_groups [dict create]
foreach port $south_ports {
  dict lappend strip_groups [regsub {_(flit|valid|ready)$} $port ""] $port
}
set strip_bottom $core_margin
set strip_top [expr {$core_margin + $strip_height}]
set strip_count 0
foreach group [dict keys $strip_groups] {
  set xs {}
  set insts {}
  foreach pin [port_bits [dict get $strip_groups $group]] {
    set bterm [$block findBTerm $pin]
    lappend xs [pin_centre_x $bterm]
    set inst [port_register $bterm]
    if {$inst ne "" && [$inst getGroup] eq "NULL" && [lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  if {[llength $insts] == 0} {
    flow_error "no port of $group has a register of its own"
  }
  set xs [lsort -real $xs]
  set llx [expr {max($core_llx, [lindex $xs 0] - $south_pitch / 2.0)}]
  set urx [expr {min($core_urx, [lindex $xs end] + $south_pitch / 2.0)}]
  set rows [expr {ceil([cell_area $insts] / ($urx - $llx) / $strip_density / $row_height)}]
  set top [expr {min($strip_top, $strip_bottom + $rows * $row_height)}]
  region strip_$group $insts $region_type $llx $strip_bottom $urx $top
  incr strip_count [llength $insts]
}
puts "South strip: $strip_count port registers in [dict size $strip_groups] regions"

save_stage 1_floorplan
report_stage 1_floorplan

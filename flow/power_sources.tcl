# ============================================================================
# power_sources.tcl : bump feed points for the drop analysis
# ============================================================================

# Each bump feeds the straps of its net under its pad, so each such strap
# gets points along the pad's length rather than one point at the centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc m9_straps {net} {
  global block dbu
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
                        [expr {double([$box xMax] - [$box xMin]) / $dbu}]]
    }
  }
  return [lsort -real -index 0 $straps]
}

set supply_straps [m9_straps $supply_net]
set ground_straps [m9_straps $ground_net]
if {[llength $supply_straps] == 0 || [llength $ground_straps] == 0} {
  flow_error "no M9 straps to feed"
}

# Each bump is centred between two straps of its net, so that its pad covers
# both whole. Supply bumps start after the first supply strap, ground bumps
# half a bump pitch further in x and y.
set same_net_pitch [expr {[lindex $supply_straps 1 0] - [lindex $supply_straps 0 0]}]
set first_x [expr {[lindex $supply_straps 0 0] + $same_net_pitch / 2.0}]
set first_y [expr {$bump_pitch / 2.0}]
set half [expr {$bump_pitch / 2.0}]

# Bumps of a net
proc bumps {straps x0 y0} {
  global bump_pitch bump_pad die_width die_height
  set found {}
  for {set bx $x0} {$bx < $die_width} {set bx [expr {$bx + $bump_pitch}]} {
    for {set by $y0} {$by < $die_height} {set by [expr {$by + $bump_pitch}]} {
      set under {}
      foreach strap $straps {
        lassign $strap x low high width
        if {abs($x - $bx) + $width / 2.0 <= $bump_pad / 2.0 + 1e-6} {
          lappend under $strap
        }
      }
      if {[llength $under] > 0} {
        lappend found [list $bx $by $under]
      }
    }
  }
  return $found
}

proc feed_points {bumps} {
  global bump_pad bump_points
  set points {}
  foreach bump $bumps {
    lassign $bump bx by straps
    foreach strap $straps {
      lassign $strap x low high width
      for {set k 0} {$k < $bump_points} {incr k} {
        set y [expr {$by - $bump_pad / 2.0 + ($k + 0.5) * $bump_pad / $bump_points}]
        if {$y > $low && $y < $high} {
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  return $points
}

set supply_bumps [bumps $supply_straps $first_x $first_y]
set ground_bumps [bumps $ground_straps [expr {$first_x + $half}] [expr {$first_y + $half}]]
set supply_points [feed_points $supply_bumps]
set ground_points [feed_points $ground_bumps]

set file [open $flow_dir/power_sources.toml w]
puts $file "# [string repeat = 76]"
puts $file "# truckee.power.toml : bump feed points, written by flow/power_sources.tcl"
puts $file "# [string repeat = 76]"
puts $file ""
puts $file "\[power.sources\]"
puts $file "$supply_net = \[\n  [join $supply_points ",\n  "],\n\]"
puts $file "$ground_net = \[\n  [join $ground_points ",\n  "],\n\]"
close $file

puts "Bumps: [llength $supply_bumps] on $supply_net, [llength $ground_bumps] on $ground_net"
puts "Feed points: [llength $supply_points] on $supply_net, [llength $ground_points] on $ground_net"

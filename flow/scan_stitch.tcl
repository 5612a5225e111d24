# ============================================================================
# scan_stitch.tcl : scan chains by domain and location
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Clock domain of each flop
# ----------------------------------------------------------------------------
# Flops clocked straight from a port are the clock controllers' own, which
# scan cannot shift.
set domain_flops [dict create]
set loose {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain eq ""} {
    lappend loose $inst
  } else {
    dict lappend domain_flops $domain $inst
  }
}

# Each bank's clock gate, by the flops it clocks. The controllers' own
# gates take the raw clocks, which have no domain here.
set gate_of [dict create]
set bank_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [clock_domain [$inst findITerm CLK]] eq ""} {
    continue
  }
  lappend bank_gates $inst
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set gate_of [[$iterm getInst] getName] $inst
    }
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# A domain is cut into as many vertical stripes as it needs chains. Each
# chain runs down the west half of its stripe and back up the east half, so
# that both its ends lie near the scan ports on the north edge.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_place {insts axis order} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [centre $inst] $axis] $inst]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $order $keyed] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# The flops of one bank gate follow each other in a chain, at the place of
# the first of them, since a gate's clock reaches its flops later than the
# free branch reaches the flops around them. Each step between the two
# branches needs hold buffers on the scan input.
proc group_by_gate {flops} {
  set order {}
  set members [dict create]
  foreach flop $flops {
    set name [$flop getName]
    if {![dict exists $::gate_of $name]} {
      lappend order [list flop $flop]
      continue
    }
    set gate [[dict get $::gate_of $name] getName]
    if {![dict exists $members $gate]} {
      lappend order [list gate $gate]
    }
    dict lappend members $gate $flop
  }
  set grouped {}
  foreach entry $order {
    lassign $entry kind item
    if {$kind eq "flop"} {
      lappend grouped $item
    } else {
      lappend grouped {*}[dict get $members $item]
    }
  }
  return $grouped
}

proc first_stage {inst} {
  foreach pattern $::sync_first_stage {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
  incr ports
}

# Each domain first gets the chains that its flops need at the limit. Where
# the ports are fewer than that, the domain whose chains grow least gives up
# one, until the chains fit the ports, so that the layout can go on while the
# RTL has too few ports. The floorplan check then fails on each chain over
# the limit.
set chain_counts [dict create]
foreach domain [dict keys $::clock_sources] {
  if {![dict exists $domain_flops $domain]} {
    flow_error "no flop is clocked from the $domain tree"
  }
  set flops [llength [dict get $domain_flops $domain]]
  dict set chain_counts $domain [expr {($flops + $chain_limit - 1) / $chain_limit}]
}
set needed [tcl::mathop::+ {*}[dict values $chain_counts]]
while {[tcl::mathop::+ {*}[dict values $chain_counts]] > $ports} {
  set best ""
  foreach domain [dict keys $chain_counts] {
    set count [dict get $chain_counts $domain]
    if {$count < 2} {
      continue
    }
    set length [expr {double([llength [dict get $domain_flops $domain]]) / ($count - 1)}]
    if {$best eq "" || $length < $shortest} {
      set best $domain
      set shortest $length
    }
  }
  if {$best eq ""} {
    flow_error "$needed chains cannot share $ports scan ports"
  }
  dict incr chain_counts $best -1
}

# Spare ports go to the domains with the longest chains, to shorten shift
while {[tcl::mathop::+ {*}[dict values $chain_counts]] < $ports} {
  set best ""
  foreach domain [dict keys $chain_counts] {
    set length [expr {double([llength [dict get $domain_flops $domain]]) / [dict get $chain_counts $domain]}]
    if {$best eq "" || $length > $longest} {
      set best $domain
      set longest $length
    }
  }
  dict incr chain_counts $best
}

set chains {}
set report {}
set longest 0
foreach domain [dict keys $::clock_sources] {
  set flops [by_place [dict get $domain_flops $domain] 0 -increasing]
  set count [dict get $chain_counts $domain]
  lappend report [format "%-6s %6d flops %4d chains" $domain [llength $flops] $count]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * [llength $flops] / $count}]
    set last [expr {($k + 1) * [llength $flops] / $count - 1}]
    set stripe [lrange $flops $first $last]
    set longest [expr {max($longest, [llength $stripe])}]
    set middle [expr {[llength $stripe] / 2}]
    set chain [concat [group_by_gate [by_place [lrange $stripe 0 [expr {$middle - 1}]] 1 -decreasing]] \
                 [group_by_gate [by_place [lrange $stripe $middle end] 1 -increasing]]]

    # No chain ends on a synchronizer's first stage
    if {[first_stage [lindex $chain end]]} {
      for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
        if {![first_stage [lindex $chain $i]]} {
          set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
          break
        }
      }
    }
    lappend chains [list $domain $chain]
  }
}

lappend report "[llength $chains] chains for $ports scan port pairs, longest $longest flops"
if {$needed > $ports} {
  lappend report "WARNING: $needed chains are needed at $chain_limit flops, longest chain $longest"
}
puts [join $report \n]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# The scan outputs are tied low in the RTL. Once a port is taken off its net,
# the tie cell and buffers that served it alone are removed.
proc drop_unread {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      return
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
}

proc free_output {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    drop_unread $net
  }
  return $bterm
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The scan ports switch in shift mode, so each gets a buffer at its pin as
# the other ports do. Repairs take out buffers made by hand where they gain
# nothing, so these are kept untouched.
set buffer_master [$db findMaster $scan_buffer]
proc port_buffer {name bterm input} {
  set buffer [odb::dbInst_create $::block $::buffer_master ${name}_buffer]
  set output [odb::dbNet_create $::block ${name}_buffered]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [$bterm getBBox]
  set core [$::block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$::buffer_master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$::buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $output
}

set listing [open $flow_dir/scan_chains.txt w]
set index 0
foreach entry $chains {
  lassign $entry domain chain
  set port "scan_in\[$index\]"
  set net [port_buffer scan_in_$index [$block findBTerm $port] [port_net $port]]
  puts $listing "chain $index $domain [llength $chain]"
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
    puts $listing "  [$flop getName]"
  }
  set port [free_output "scan_out\[$index\]"]
  $port connect [port_buffer scan_out_$index $port $net]
  incr index
}
close $listing

# Flops outside every chain hold their scan inputs low. The tie and its net
# are kept whole, since repair gave the scan input a tie of its own, which
# reads as a chained flop without scan_en.
set tie_master [$db findMaster [lindex $tie_low_cell 0]]
foreach flop $loose {
  set tie [odb::dbInst_create $block $tie_master "[$flop getName]_scan_tie"]
  lassign [centre $flop] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block "[$flop getName]_scan_low"]
  [$tie findITerm [lindex $tie_low_cell 1]] connect $net
  [$flop findITerm SI] connect $net
  [$flop findITerm SE] connect $net
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
}
lappend report "[llength $loose] flops outside the chains, scan inputs tied low"

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Loads are grouped in chain order, so each buffer serves flops that lie
# together, and each level is grouped again until the port can drive it.
# The test enable of each bank's clock gate joins the tree just ahead of
# the first flop of its bank, so that every flop is clocked in shift.
set loads {}
set placed_gates [dict create]
foreach entry $chains {
  foreach flop [lindex $entry 1] {
    if {[dict exists $gate_of [$flop getName]]} {
      set gate [dict get $gate_of [$flop getName]]
      if {![dict exists $placed_gates [$gate getName]]} {
        dict set placed_gates [$gate getName] 1
        [$gate findITerm SE] disconnect
        lappend loads [$gate findITerm SE]
      }
    }
    lappend loads [$flop findITerm SE]
  }
}
if {[dict size $placed_gates] != [llength $bank_gates]} {
  flow_error "[expr {[llength $bank_gates] - [dict size $placed_gates]}] bank clock gates clock no chained flop"
}
lappend report "[llength $bank_gates] bank clock gates on the scan_en tree"
# The levels above the first drive buffers that can lie in several chains'
# stripes, so they take a stronger buffer. A run with one buffer kind had a
# net of 135 um between two stripes at 334 ps of slew in the sign-off.
set upper_master [$db findMaster $scan_upper]
set level 0
set tree_buffers {}
while {[llength $loads] > $scan_fanout} {
  set drivers {}
  set master [expr {$level == 0 ? $buffer_master : $upper_master}]
  for {set first 0} {$first < [llength $loads]} {incr first $scan_fanout} {
    set group [lrange $loads $first [expr {$first + $scan_fanout - 1}]]
    set name "${level}_[llength $drivers]"
    set buffer [odb::dbInst_create $block $master scan_en_tree_$name]
    set net [odb::dbNet_create $block scan_en_net_$name]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm connect $net
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
    lappend tree_buffers $buffer
  }
  set loads $drivers
  incr level
}
set net [port_net scan_en]
foreach iterm $loads {
  $iterm connect $net
}

# Setup repair took out tree buffers and left nets of up to 30 loads, since
# scan_en is constant in func and capture. The tree is kept as built.
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
}
lappend report "scan_en tree of $level levels"
puts [join [lrange $report end-2 end] \n]

set file [open $report_dir/scan_chains.rpt w]
puts $file [join $report \n]
close $file

# ============================================================================
# cts.tcl : clock trees, timing repair at both corners
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 5_place.odb $timing_corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would put every SRAM on one macro tree, clocked well ahead
# of the registers. Their clock pins are taken off before the trees are built
# and hung on a leaf of their own domain's register tree after.
set macro_clocks {}
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins || [$iterm getNet] eq "NULL"} {
      continue
    }
    set domain [clock_domain $iterm]
    if {$domain eq ""} {
      flow_error "[$inst getName]/[[$iterm getMTerm] getName] is on no clock tree"
    }
    lappend macro_clocks [list $iterm $domain]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the trees: [llength $macro_clocks]"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $tree_skew \
  -apply_ndr none
create_ndr -name clock_trunk -width [list $clock_ndr_layers $clock_ndr_scale] \
  -spacing [list $clock_ndr_layers $clock_ndr_scale]
assign_ndr -ndr clock_trunk -all_clocks

# ----------------------------------------------------------------------------
# sclk branches
# ----------------------------------------------------------------------------
# The tree builder balances the controllers' sclk gates against the rclk
# select and the rclk tree behind it, and so strings four buffers ahead of
# both gates, about 110 ps at SS that every fast register takes in shift.
# Every sink of sclk is therefore hung on its root buffer, which moves
# beside the pin, and the buffers left without a load are removed.
set sclk_net [[$block findBTerm sclk] getNet]
set sclk_root ""
foreach iterm [$sclk_net getITerms] {
  if {[$iterm isInputSignal]} {
    set sclk_root [$iterm getInst]
  }
}
if {$sclk_root eq "" || [[$sclk_root getMaster] getName] ne $clock_root_buffer} {
  flow_error "sclk has no root buffer"
}
set sclk_root_net [[$sclk_root findITerm Y] getNet]

set sinks {}
set removed {}
set nets [list $sclk_root_net]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $clock_buffers} {
      lappend removed $inst
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {$net ne $sclk_root_net} {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $sclk_root_net
}
foreach inst $removed {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set pin_box [[$block findBTerm sclk] getBBox]
set root_width [[$sclk_root getMaster] getWidth]
set root_y [expr {[[$block getCoreArea] yMax] - round($controller_height * $dbu) \
  - [[$sclk_root getMaster] getHeight]}]
$sclk_root setLocation [expr {([$pin_box xMin] + [$pin_box xMax] - $root_width) / 2}] $root_y
puts [format "sclk: %d sinks moved to the root buffer, %d tree buffers removed" \
  [llength $sinks] [llength $removed]]

# Each sclk gate takes the cell of the fast gate beside it, since repair
# sizes only the fast one, which func mode times at speed.
foreach controller [list $lclk_controller $cclk_controller] {
  set prefix [string trimright $controller .*]
  set fast [$block findInst $prefix.u_fast_gate.u_icg]
  set slow [$block findInst $prefix.u_slow_gate.u_icg]
  if {$fast eq "NULL" || $slow eq "NULL"} {
    flow_error "no clock gates found in $prefix"
  }
  $slow swapMaster [$fast getMaster]
  puts "[$slow getName]: [[$slow getMaster] getName]"
}

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------
# Each SRAM clock pin gets a buffer of its own beside the pin, driven from the
# net that feeds the leaf buffer of the nearest register of its domain that
# no bank's clock gate stops, since the SRAM clocks run free. The
# pin then sits one buffer below that level, as the registers do, and no leaf
# takes on the pin's load and wire.
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set domain_flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    continue
  }
  set domain [clock_domain $clock]
  if {$domain ne "" && [bank_gate_above $clock] eq ""} {
    dict lappend domain_flops $domain [list {*}[centre_of $inst] $clock]
  }
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm domain
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [centre_of [$iterm getInst]] x y
  }
  set best ""
  set nearest 0
  foreach flop [dict get $domain_flops $domain] {
    lassign $flop fx fy clock
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $clock
      set nearest $distance
    }
  }
  set leaf_driver [driver_of [$best getNet]]
  set feed [[clock_input [$leaf_driver getInst]] getNet]

  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm [lindex $macro_clock_buffer_pins 0]] connect $feed
  [$buffer findITerm [lindex $macro_clock_buffer_pins 1]] connect $net
  $iterm connect $net
  puts [format "%-60s %-5s from %s, nearest register %.1f um away" \
          "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $domain [$feed getName] \
          [expr {double($nearest) / $dbu}]]
  incr index
}
detailed_placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the port registers, so the SDC
# is read again once the tree stands.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
read_modes $timing_modes $timing_corners
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# rclk tree delay
# ----------------------------------------------------------------------------
# In shift every register takes sclk, the fast trees through their
# controllers and the rclk registers through the rclk select. The short rclk
# tree then clocks its registers about 150 ps ahead of those they feed, and
# of the test controller's mean, so buffers at its root bring its shift
# arrival up to the fast trees'. rclk runs at 10 ns and its crossings are
# bounded without clock latency, so the delay costs it nothing.
proc mean_arrival {pins scene} {
  set total 0.0
  set count 0
  foreach pin $pins {
    tee -variable text -quiet [list report_arrival -scene $scene -digits 3 $pin]
    foreach {all early late} [regexp -all -inline {\^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    flow_error "no clock arrival at [llength $pins] sinks in $scene"
  }
  return [expr {$total / $count}]
}

proc clock_pin {inst} {
  return [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
}

set fast_sinks {}
set slow_sinks {}
set root ""
set sampled 0
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {[[$inst getMaster] isBlock] || $clock eq "NULL"} {
    continue
  }
  set domain [clock_domain $clock]
  if {$domain eq "rclk"} {
    lappend slow_sinks [clock_pin $inst]
    if {$root eq ""} {
      set root [tree_root_net $clock rclk]
    }
  } elseif {$domain ne "" && [incr sampled] % 10 == 0} {
    lappend fast_sinks [clock_pin $inst]
  }
}
if {$root eq "" || [llength $slow_sinks] == 0 || [llength $fast_sinks] == 0} {
  flow_error "no rclk tree root or sinks found"
}

set scene shift_[lindex $timing_corners 0]
set target [mean_arrival $fast_sinks $scene]
set index 0
while {[set arrival [mean_arrival $slow_sinks $scene]] < $target - $rclk_delay_tolerance} {
  if {$index >= $rclk_delay_limit} {
    flow_error [format "rclk tree still %.1f ps ahead after %d buffers" [expr {$target - $arrival}] $index]
  }
  set buffer [insert_buffer -net [$root getName] -buffer_cell [lindex [get_lib_cells */$rclk_delay_buffer] 0] \
    -buffer_name rclk_delay_$index -net_name rclk_delay_net_$index]
  set root [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
  incr index
}
puts [format "rclk tree: %d delay buffers, shift arrival %.1f ps against %.1f ps at %s" $index $arrival $target $scene]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock level
# ----------------------------------------------------------------------------
# An SRAM clock pin hung below the leaf level came up to 40 ps after the
# registers of its tree, at the end of its own wire and with its pin's load,
# which cost hold at the retry RAMs' 50 ps data hold. Each SRAM buffer moves
# up the tree a level at a time while its pin stays over 10 ps after the
# mean of the registers, which also gives the single-cycle RAM reads time.
set register_pins [dict create]
set sampled 0
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {[[$inst getMaster] isBlock] || $clock eq "NULL"} {
    continue
  }
  set domain [clock_domain $clock]
  if {$domain in {lclk cclk} && [incr sampled] % 10 == 0} {
    dict lappend register_pins $domain [clock_pin $inst]
  }
}
set corner [lindex $timing_corners 0]
set register_mean [dict create]
foreach domain [dict keys $register_pins] {
  dict set register_mean $domain [mean_arrival [dict get $register_pins $domain] $corner]
}

set raised 0
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm domain
  set buffer [$block findInst macro_clock_buffer_$index]
  set pin [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  for {set level 0} {$level < 2} {incr level} {
    set late [expr {[mean_arrival [list $pin] $corner] - [dict get $register_mean $domain]}]
    if {$late <= 10.0} {
      break
    }
    set input [$buffer findITerm A]
    set driver [driver_of [$input getNet]]
    if {$driver eq "" || [string match [dict get $clock_sources $domain] [[$driver getInst] getName]]} {
      break
    }
    set parent [[clock_input [$driver getInst]] getNet]
    $input disconnect
    $input connect $parent
    estimate_parasitics -placement
    incr raised
  }
  puts [format "%-60s %-5s %6.1f ps after the registers' mean" [get_full_name $pin] $domain \
          [expr {[mean_arrival [list $pin] $corner] - [dict get $register_mean $domain]}]]
  incr index
}
puts "SRAM clock buffers raised by $raised levels in all"

set faults [sram_clock_faults]
if {[llength $faults] > 0} {
  flow_error "[llength $faults] SRAM clock pins lie below a bank's clock gate, such as [lindex $faults 0]"
}
puts "SRAM clock pins below a bank's clock gate: 0"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

tee -variable placement_check -quiet {check_placement -verbose}
puts $placement_check
if {[regexp -nocase {violation|error} $placement_check]} {
  flow_error "placement is not legal"
}
check_supplies
check_macros

estimate_parasitics -placement
save_stage 6_cts
report_stage 6_cts $timing_corners

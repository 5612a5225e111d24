# ============================================================================
# clock_report.tcl : insertion delay and skew by tree, mode and corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage  [flow_env CLOCK_STAGE 6_cts]
set mode   [flow_env CLOCK_MODE func]
set damage [flow_env CLOCK_DAMAGE ""]
set sdc_files [list $root/constraints/$mode.sdc]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Only a stage before routing is priced by the placement estimate. Every
# later stage, final included, is read with its own extraction, which is
# looked up before the database so that a missing file stops the report at
# once.
set unrouted_stages {1_floorplan 2_pdn 3_taps_scan 4_place_global 5_place 6_cts}
set extraction $flow_dir/$stage.spef
if {$stage in $unrouted_stages} {
  set parasitics "estimated from placement"
} elseif {[file exists $extraction]} {
  set parasitics "from extraction [file tail $extraction]"
} else {
  flow_error "routed stage $stage has no extraction $extraction"
}

open_stage $stage.odb $timing_corners 1
set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# A sink belongs to the tree whose controller output its clock pin traces
# back to. The controllers' own registers on the raw clocks belong to none.
proc tree_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set inst [$::block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {$iterm eq "NULL"} {
      continue
    }
    set tree [clock_domain $iterm]
    if {$tree ne ""} {
      lappend sinks [list $pin $iterm $tree]
    }
  }
  return $sinks
}

proc tree_root {tree} {
  foreach sink [tree_sinks] {
    lassign $sink pin iterm domain
    if {$domain ne $tree} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {[string match [dict get $::clock_sources $tree] [$driver getName]]} {
        return [list $net $iterm]
      }
      set net [[clock_input $driver] getNet]
    }
  }
  flow_error "no root found for the $tree tree"
}

# ----------------------------------------------------------------------------
# Damage for the self-test
# ----------------------------------------------------------------------------
# Each damage breaks one limit in memory only, and the run must then fail.
switch $damage {
  "" {
  }
  insertion {
    lassign [tree_root lclk] root
    set buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
    for {set index 0} {$index < 12} {incr index} {
      insert_buffer -net [$root getName] -buffer_cell $buffer \
        -buffer_name damage_delay_$index -net_name damage_delay_net_$index
    }
  }
  skew {
    lassign [tree_root lclk] root sink
    $sink disconnect
    $sink connect $root
  }
  sclk_leg {
    set gate [get_pins u_lclk_ctrl.u_slow_gate.u_icg/CLK]
    set buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
    for {set index 0} {$index < 12} {incr index} {
      insert_buffer -load_pins $gate -buffer_cell $buffer \
        -buffer_name damage_sclk_$index -net_name damage_sclk_net_$index
    }
  }
  default {
    flow_error "unknown damage $damage"
  }
}

if {$stage in $unrouted_stages} {
  estimate_parasitics -placement
} else {
  foreach corner $timing_corners {
    read_spef -corner $corner $extraction
  }
}

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------
# Insertion is the latest late arrival at a sink. Skew is the spread of the
# sinks' mean arrivals, early and late averaged, as the port budgets take them.
# Both limits hold on the lclk and cclk trees for whichever clock passes the
# controller in the mode, sclk in shift. The rclk tree passes no controller,
# so its figures are shown without a limit.
set figures [dict create]
foreach sink [tree_sinks] {
  lassign $sink pin iterm tree
  foreach corner $timing_corners {
    tee -variable text -quiet [list report_arrival -scene $corner -digits 3 $pin]
    foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      set key [list $tree $clock $corner]
      set mean [expr {($early + $late) / 2.0}]
      set name [get_full_name $pin]
      if {![dict exists $figures $key]} {
        dict set figures $key [list $late $mean $mean 0 $name $name]
      }
      lassign [dict get $figures $key] latest low high count first last
      if {$mean < $low} {
        set low $mean
        set first $name
      }
      if {$mean > $high} {
        set high $mean
        set last $name
      }
      dict set figures $key [list [expr {max($latest, $late)}] $low $high [incr count] $first $last]
    }
  }
}

set lines {}
set faults {}
lappend lines "Clock trees of $stage in $mode mode[expr {$damage eq "" ? "" : ", damaged for $damage"}]"
lappend lines "Parasitics $parasitics"
lappend lines [format "  %-5s %-6s %-6s %7s %15s %10s %7s" tree clock corner sinks "insertion (ps)" "skew (ps)" limits]
set extremes {}
foreach key [lsort [dict keys $figures]] {
  lassign $key tree clock corner
  lassign [dict get $figures $key] latest low high count first last
  set skew [expr {$high - $low}]
  set limited [expr {$tree in {lclk cclk}}]
  lappend lines [format "  %-5s %-6s %-6s %7d %15.1f %10.1f %7s" $tree $clock $corner $count $latest $skew \
    [expr {$limited ? "$insertion_limit/$skew_limit" : "none"}]]
  lappend extremes [format "  %-5s %-6s %-6s earliest %6.1f ps %s" $tree $clock $corner $low $first]
  lappend extremes [format "  %-5s %-6s %-6s latest   %6.1f ps %s" $tree $clock $corner $high $last]
  if {$limited} {
    if {$latest > $insertion_limit} {
      lappend faults [format "%s tree on %s at %s: insertion %.1f ps over %d" $tree $clock $corner $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend faults [format "%s tree on %s at %s: skew %.1f ps over %d" $tree $clock $corner $skew $skew_limit]
    }
  }
}
foreach tree {lclk cclk} {
  if {[lsearch -index 0 [dict keys $figures] $tree] < 0} {
    lappend faults "no sink of the $tree tree has a clock arrival"
  }
}

lappend lines "Earliest and latest sinks by mean arrival" {*}$extremes

foreach fault $faults {
  lappend lines "FAIL $fault"
}
lappend lines [expr {[llength $faults] == 0 ? "PASS" : "FAIL [llength $faults] limits broken"}]
set name clock_$mode[expr {$damage eq "" ? "" : "_$damage"}]
set file [open $report_dir/$name.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $faults] > 0} {
  exit 1
}

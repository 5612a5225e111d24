# ============================================================================
# hold_report.tcl : hold buffers by group, pin and binding scene
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage [flow_env HOLD_STAGE 10_final]
open_stage $stage.odb $timing_corners 1 $timing_modes
set block [ord::get_db_block]
foreach corner $timing_corners {
  read_spef -corner $corner $flow_dir/$stage.spef
}

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# A hold buffer is at a port input when only buffers stand between it and an
# input pin of the block, and at a port output when it drives an output pin
proc from_port {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver_inst $net]
    if {$driver eq "" || ![is_buffer $driver]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

# The pins past the buffers after a hold buffer
proc endpoints {inst} {
  set queue [list $inst]
  set ends {}
  while {[llength $queue] > 0 && [llength $ends] < 64} {
    set queue [lassign $queue current]
    set net [output_net $current]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend ends PORT
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_buffer [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend ends $iterm
      }
    }
  }
  return $ends
}

proc hold_slack {pin scene} {
  tee -variable text -quiet [list report_checks -path_delay min -through $pin -scenes $scene -format end]
  if {[regexp -line {(-?[0-9.]+) \((?:VIOLATED|MET)\)\s*$} $text all slack]} {
    return $slack
  }
  return ""
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Register inputs are split by pin (data, scan input, or a logic input on
# the way to a register) and by the scene whose hold slack through that pin
# is now the least, the one that set the buffers there.
set scenes [concat $timing_corners $mode_scenes]
set counts [dict create]
set pins [dict create]
set buffers 0
foreach inst [$block getInsts] {
  if {![regexp {(^|\.)hold\d+$} [$inst getName]]} {
    continue
  }
  incr buffers
  if {[from_port $inst]} {
    dict incr counts port
    continue
  }
  set ends [endpoints $inst]
  if {[llength $ends] == 0} {
    flow_error "hold buffer [$inst getName] reaches no pin"
  }
  if {"PORT" in $ends} {
    dict incr counts output
    continue
  }
  set macro 1
  foreach iterm $ends {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set macro 0
    }
  }
  if {$macro} {
    dict incr counts sram
    continue
  }
  set iterm [lindex $ends 0]
  set pin_name [[$iterm getMTerm] getName]
  if {$pin_name eq "SI"} {
    set kind SI
  } elseif {[[[$iterm getInst] getMaster] isSequential]} {
    set kind D
  } else {
    set kind logic
  }
  set key "[[$iterm getInst] getName]/$pin_name"
  if {![dict exists $pins $key]} {
    dict set pins $key [list $kind 0]
  }
  lassign [dict get $pins $key] kind count
  dict set pins $key [list $kind [incr count]]
}

foreach key [dict keys $pins] {
  lassign [dict get $pins $key] kind count
  set pin [get_pins [string map {[ \\[ ] \\] $ \\$} $key]]
  set least ""
  set binding ""
  foreach scene $scenes {
    set slack [hold_slack $pin $scene]
    if {$slack ne "" && ($least eq "" || $slack < $least)} {
      set least $slack
      set binding $scene
    }
  }
  if {$binding eq ""} {
    flow_error "no hold check at $key"
  }
  dict incr counts "register $kind $binding" $count
  dict incr counts "register $kind" $count
}

set lines [list "Hold buffers of $stage: $buffers"]
lappend lines [format "  %-34s %7s" group buffers]
foreach group [lsort [dict keys $counts]] {
  lappend lines [format "  %-34s %7d" $group [dict get $counts $group]]
}
set total 0
foreach group {port output sram {register D} {register SI} {register logic}} {
  if {[dict exists $counts $group]} {
    incr total [dict get $counts $group]
  }
}
if {$total != $buffers} {
  lappend lines "FAIL $total of $buffers hold buffers fall in a group"
}
set file [open $report_dir/hold_$stage.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$total != $buffers} {
  flow_error "hold buffers fall outside the groups"
}

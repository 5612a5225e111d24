# ============================================================================
# common.tcl : libraries, constraints, checks and reports
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
file mkdir $flow_dir $report_dir
set_thread_count $threads

# Options that only the layout tool takes
set extraction_fault_options {}
if {[file exists $root/tools/layout.tcl]} {
  source $root/tools/layout.tcl
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
proc vt_name {flavour} {
  return [dict get {R RVT L LVT SL SLVT} $flavour]
}

# With more than one corner, every library is read for each, and the macros'
# typical views serve both.
proc read_libraries {{corners {}}} {
  global tech_lef platform_dir vt_flavours lib_corner macro_masters
  read_lef $tech_lef
  foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }

  set option {}
  if {[llength $corners] == 0} {
    set corners [list $lib_corner]
  } else {
    define_corners {*}$corners
  }

  # Cell libraries first, since the first one sets the time unit of the SDC
  set lib_dir $platform_dir/lib/NLDM
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set option [list -corner $corner]
    }
    foreach flavour $vt_flavours {
      set vt [vt_name $flavour]
      foreach pattern [list AO_${vt}_${corner}_* INVBUF_${vt}_${corner}_* \
                            OA_${vt}_${corner}_* SIMPLE_${vt}_${corner}_* \
                            SEQ_${vt}_${corner}_*] {
        foreach file [lsort [glob $lib_dir/asap7sc7p5t_$pattern]] {
          if {[string match *_250407* $file]} {
            continue
          }
          read_liberty {*}$option $file
        }
      }
    }
  }

  # The kit's macros have a typical view only
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set option [list -corner $corner]
    }
    foreach macro $macro_masters {
      read_liberty {*}$option $lib_dir/$macro.lib
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# An SDC line whose object matches nothing is only a warning in the timer, so
# its output is kept and any warning stops the stage. Two notes pass: the
# fast corner's RVT library groups the XOR arcs apart from the slow one's
# (STA-1122), and with two corners a command that names no scene takes the
# slow one (STA-1556), which suits the mean clock arrivals of the budgets.
proc read_checked_sdc {sdc mode} {
  tee -variable sdc_output -quiet [list read_sdc -mode $mode $sdc]
  puts -nonewline $sdc_output
  set sdc_output [regsub -all -line {^.*STA-(1122|1556).*$} $sdc_output ""]
  set faults [regexp -all -line -nocase {^\[?(warning|error)} $sdc_output]
  if {$faults > 0} {
    flow_error "$faults warnings while reading $sdc"
  }
}

proc read_constraints {} {
  foreach sdc $::sdc_files {
    read_checked_sdc $sdc func
  }
  source $::rc_script
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
  set_dont_use $::dont_use_cells
  unset_dont_use [get_lib_cells $::hold_cells]
}

# The timer counts an endpoint that only a set_max_delay bounds, such as a
# reset synchronizer's first stage, as unconstrained. Such an endpoint passes
# if a path to it is timed, and every other warning stops the stage.
proc timed_endpoint {pin} {
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
  if {[llength $pins] == 0} {
    return 0
  }
  tee -variable text -quiet [list report_checks -path_delay max -to $pins -format end]
  return [regexp {\((VIOLATED|MET)\)} $text]
}

proc check_constraints {stage} {
  tee -variable text -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
  set faults {}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (is|are) [0-9]+ (.*)\.$} $line -> verb kind]} {
      if {![string match "unconstrained endpoint*" $kind]} {
        lappend faults $line
      }
    } elseif {[string match "unconstrained endpoint*" $kind] && [regexp {^\s+(\S+)$} $line -> pin]} {
      if {![timed_endpoint $pin]} {
        lappend faults "unconstrained endpoint $pin"
      }
    } elseif {[regexp -nocase {warning|error} $line]} {
      lappend faults $line
    }
  }
  set file [open $::report_dir/$stage.check_setup.rpt w]
  puts $file $text
  puts $file [join $faults \n]
  close $file
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 19] \n]
    flow_error "[llength $faults] faults in the constraints"
  }
}

# ----------------------------------------------------------------------------
# Stage input and output
# ----------------------------------------------------------------------------
proc flow_error {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# Behind the tree the SDC takes its port budgets from the registers' mean
# clock arrival, which it finds only with the tree built and propagated.
proc open_stage {odb {corners {}} {tree 0} {modes {}}} {
  read_libraries $corners
  read_db $::flow_dir/$odb
  if {$tree} {
    set ::clock_tree_built 1
  }
  read_constraints
  if {$tree} {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $::clock_wire_layer
  }
  read_modes $modes $corners
}

# Further modes are timed beside func, each in a scene of its own at every
# corner, so that repairs see them all. Commands then go back to func. The
# scenes stand before the mode's SDC is read, since its port budgets take
# the mean clock arrival of the mode's own scenes.
set mode_scenes {}
proc read_modes {modes corners} {
  foreach mode $modes {
    if {$mode eq "func"} {
      continue
    }
    set_mode $mode
    foreach corner $corners {
      set libraries [lmap library [get_libs [list *_${corner}_* {*}$::macro_masters]] {get_name $library}]
      define_scene ${mode}_$corner -mode $mode -liberty [lsort -unique $libraries]
      lappend ::mode_scenes ${mode}_$corner
    }
    read_checked_sdc $::root/constraints/$mode.sdc $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc save_stage {stage} {
  write_db $::flow_dir/$stage.odb
  write_def $::flow_dir/$stage.def
  write_verilog $::flow_dir/$stage.v
}

# ----------------------------------------------------------------------------
# Supply and macro checks
# ----------------------------------------------------------------------------
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    flow_error "$open supply pins are not connected"
  }
}

# Cells join the rails only once they stand in rows, so before legal
# placement the grid's own shapes are checked.
proc check_grid {stage {mode placed}} {
  foreach net [list $::supply_net $::ground_net] {
    set options [list -net $net -error_file $::report_dir/$stage.$net.rpt]
    if {$mode eq "floorplan"} {
      lappend options -floorplanning
    }
    if {[catch {check_power_grid {*}$options} message]} {
      flow_error "grid of $net: $message"
    }
  }
}

proc macro_insts {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults 0
  set boxes {}
  foreach inst [macro_insts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set llx [$box xMin]
    set lly [$box yMin]
    set urx [$box xMax]
    set ury [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
      puts "macro $name is [$inst getPlacementStatus]"
      incr faults
    }
    if {$llx % $grid || $lly % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    foreach {other olx oly oux ouy} $boxes {
      if {$llx < $oux && $olx < $urx && $lly < $ouy && $oly < $ury} {
        puts "macro $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name $llx $lly $urx $ury
  }
  if {$faults > 0} {
    flow_error "$faults macro placement faults"
  }
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# A clock pin is traced back through buffers, inverters and clock gates to
# the cell that drives the root of a tree.
proc clock_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        return $iterm
      }
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

proc clock_domain {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    foreach {domain pattern} $::clock_sources {
      if {[string match $pattern [$driver getName]]} {
        return $domain
      }
    }
    set iterm [clock_input $driver]
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# The first clock gate of a register bank above a clock pin, up to the
# cell at the root of its domain's tree, or "" if there is none
proc bank_gate_above {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    foreach {domain pattern} $::clock_sources {
      if {[string match $pattern [$driver getName]]} {
        return ""
      }
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set iterm [clock_input $driver]
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# SRAM clocks run free, so no SRAM clock pin may lie below a bank's gate
proc sram_clock_faults {} {
  set faults {}
  foreach inst [macro_insts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $::macro_clock_pins || [$iterm getNet] eq "NULL"} {
        continue
      }
      set gate [bank_gate_above $iterm]
      if {$gate ne ""} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] lies below the clock gate $gate"
      }
    }
  }
  return $faults
}

# The net that the cell at the root of a domain's tree drives
proc tree_root_net {iterm domain} {
  set pattern [dict get $::clock_sources $domain]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match $pattern [$driver getName]]} {
      return $net
    }
    set iterm [clock_input $driver]
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc router_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# Nets named in the router's violations
proc violating_nets {report} {
  set nets {}
  if {[file exists $report]} {
    set file [open $report]
    foreach {all name} [regexp -all -inline -line {net:(\S+)} [read $file]] {
      if {$name ni [list $::supply_net $::ground_net] && $name ni $nets} {
        lappend nets $name
      }
    }
    close $file
  }
  return $nets
}

proc area_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [list $cells $cell_area $macro_area $core_area]
}

# Each clock's endpoints are its own path group in the timer.
proc report_slack_by_clock {{delay max} {corner ""}} {
  set lines {}
  set scene [expr {$corner eq "" ? {} : [list -scenes $corner]}]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    tee -variable text -quiet [list report_checks -path_delay $delay -path_group $name -format end \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint {*}$scene]
    set count 0
    set worst ""
    set total 0.0
    foreach line [split $text \n] {
      if {[regexp {(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} $line -> slack]} {
        incr count
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
        }
      }
    }
    if {$count == 0} {
      lappend lines [format "  %-6s  no timed endpoints" $name]
    } else {
      lappend lines [format "  %-6s  WNS %9.1f ps  TNS %12.1f ps  %6d endpoints" $name $worst $total $count]
    }
  }
  return [join $lines \n]
}

proc worst_slack {delay scene} {
  tee -variable text -quiet [list report_checks -path_delay $delay -scenes $scene -format end -group_path_count 1]
  set worst ""
  foreach {all slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:VIOLATED|MET)\)\s*$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : "$worst ps"}]
}

# Pins over their slew, capacitance or fanout limit, worst over all scenes
proc limit_violations {} {
  set counts {}
  foreach kind {slew capacitance fanout} {
    tee -variable text -quiet [list report_check_types -violators -max_$kind]
    lappend counts "$kind [regexp -all -line {\(VIOLATED\)\s*$} $text]"
  }
  return [join $counts ", "]
}

proc tool_report {command} {
  tee -variable text -quiet $command
  return [string trimright $text]
}

proc report_stage {stage {corners {}}} {
  lassign [area_figures] cells cell_area macro_area core_area
  set lines {}
  lappend lines "Stage $stage"
  lappend lines [format "  cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2" \
                   $cells $cell_area $macro_area $core_area]
  lappend lines [format "  utilization %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  lappend lines [tool_report report_design_area]
  if {[llength $corners] == 0} {
    lappend lines "Setup at $::lib_corner by clock"
    lappend lines [report_slack_by_clock]
  }
  foreach corner $corners {
    lappend lines "Setup at $corner by clock"
    lappend lines [report_slack_by_clock max $corner]
    lappend lines "Hold at $corner by clock"
    lappend lines [report_slack_by_clock min $corner]
  }
  foreach scene $::mode_scenes {
    lappend lines [format "Scene %s, worst setup %s, worst hold %s" $scene \
      [worst_slack max $scene] [worst_slack min $scene]]
  }
  lappend lines "Limit violations: [limit_violations]"
  lappend lines "Whole design, setup then hold"
  lappend lines [tool_report {report_worst_slack -max -digits 1}]
  lappend lines [tool_report {report_tns -max -digits 1}]
  lappend lines [tool_report {report_worst_slack -min -digits 1}]
  lappend lines [tool_report {report_tns -min -digits 1}]
  set text [join $lines \n]
  set file [open $::report_dir/$stage.rpt w]
  puts $file $text
  close $file
  puts $text
}

# ============================================================================
# common.tcl : libraries, constraints, checks and reports
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
file mkdir $flow_dir $report_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
proc vt_name {flavour} {
  return [dict get {R RVT L LVT SL SLVT} $flavour]
}

proc read_libraries {} {
  global tech_lef platform_dir vt_flavours lib_corner macro_masters
  read_lef $tech_lef
  foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }

  # Cell libraries first, since the first one sets the time unit of the SDC
  set lib_dir $platform_dir/lib/NLDM
  foreach flavour $vt_flavours {
    set vt [vt_name $flavour]
    foreach pattern [list AO_${vt}_${lib_corner}_* INVBUF_${vt}_${lib_corner}_* \
                          OA_${vt}_${lib_corner}_* SIMPLE_${vt}_${lib_corner}_* \
                          SEQ_${vt}_${lib_corner}_*] {
      foreach file [lsort [glob $lib_dir/asap7sc7p5t_$pattern]] {
        if {[string match *_250407* $file]} {
          continue
        }
        read_liberty $file
      }
    }
  }

  # The kit's macros have a typical view only
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# An SDC line whose object matches nothing is only a warning in the timer, so
# its output is kept and any warning stops the stage.
proc read_constraints {} {
  global sdc_files
  foreach sdc $sdc_files {
    tee -variable sdc_output -quiet [list read_sdc $sdc]
    puts -nonewline $sdc_output
    set faults [regexp -all -line -nocase {^\[?(warning|error)} $sdc_output]
    if {$faults > 0} {
      flow_error "$faults warnings while reading $sdc"
    }
  }
  source $::rc_script
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
  set_dont_use $::dont_use_cells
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

proc open_stage {odb} {
  read_libraries
  read_db $::flow_dir/$odb
  read_constraints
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
# Reports
# ----------------------------------------------------------------------------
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
proc report_slack_by_clock {} {
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    tee -variable text -quiet [list report_checks -path_delay max -path_group $name -format end \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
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

proc tool_report {command} {
  tee -variable text -quiet $command
  return [string trimright $text]
}

proc report_stage {stage} {
  lassign [area_figures] cells cell_area macro_area core_area
  set lines {}
  lappend lines "Stage $stage"
  lappend lines [format "  cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2" \
                   $cells $cell_area $macro_area $core_area]
  lappend lines [format "  utilization %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  lappend lines [tool_report report_design_area]
  lappend lines "Setup at $::lib_corner by clock"
  lappend lines [report_slack_by_clock]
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

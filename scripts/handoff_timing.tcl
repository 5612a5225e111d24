# ============================================================================
# handoff_timing.tcl : hand-off netlist, parasitics and constraints in STA
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set corner      $::env(CHECK_CORNER)
set mode        $::env(CHECK_MODE)
set result_file $::env(CHECK_RESULT)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The kit's cell views of the corner, the SRAMs' typical views, and the
# hand-off files alone
suppress_msg 1212
set lib_dir $platform_dir/lib/NLDM
foreach flavour $vt_flavours {
  set vt [dict get {R RVT L LVT SL SLVT} $flavour]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_*]] {
      if {![string match *_250407* $file]} {
        read_liberty $file
      }
    }
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

read_verilog $handoff_dir/truckee.v
link_design truckee
read_spef $handoff_dir/truckee_$corner.spef
read_sdc $handoff_dir/truckee_$mode.sdc

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set result [open $result_file w]
puts $result [format "slack %s %s setup %.4f hold %.4f" $mode $corner [worst_slack -max] [worst_slack -min]]
foreach {delay kind} {max setup min hold} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst ne ""} {
    puts $result "worst $kind [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]"
  }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The clock arrival at each port register is taken midway between its early
# and late arrival, and the output arrival is the latest at the port.
# The timer prints a pin's arrivals but returns a port's.
proc arrival_text {pin} {
  sta::redirect_string_begin
  set returned [report_arrival $pin]
  return "[sta::redirect_string_end]\n$returned"
}

proc clock_arrival {pin clock} {
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" [arrival_text $pin] -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc arrivals {pin clock side} {
  set times {}
  foreach line [split [arrival_text $pin] \n] {
    if {[string match "($clock *" [string trim $line]]} {
      foreach {all early late} [regexp -all -inline {(-?[0-9.]+):(-?[0-9.]+)} $line] {
        lappend times [expr {$side eq "early" ? $early : $late}]
      }
    }
  }
  return $times
}

proc latest_arrival {pins clock} {
  return [tcl::mathfunc::max {*}[concat {*}[lmap pin $pins {arrivals $pin $clock late}]]]
}

proc earliest_arrival {pins clock} {
  return [tcl::mathfunc::min {*}[concat {*}[lmap pin $pins {arrivals $pin $clock early}]]]
}

proc register_clock_pins {pins} {
  set clock_pins {}
  foreach pin $pins {
    set instance [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet -of_objects $instance -filter "name == CLK"]
    if {[llength $clock_pin] == 1} {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $clock_pins]
}

set interfaces {}
if {$mode eq "func"} {
  set interfaces {
    link_inputs     lclk input  {lnk*_rx_flit* lnk*_rx_valid}
    link_outputs    lclk output {lnk*_tx_flit* lnk*_tx_valid}
    quad_inputs     cclk input  {qd*_req_ready qd*_rsp_flit* qd*_rsp_valid}
    quad_outputs    cclk output {qd*_req_flit* qd*_req_valid qd*_rsp_ready*}
    register_inputs rclk input  {reg_req reg_wr reg_addr* reg_wdata*}
    register_output rclk output {reg_ack reg_rdata*}
  }
} elseif {$mode eq "shift"} {
  set interfaces {
    scan_inputs     sclk input  {scan_in*}
    scan_outputs    sclk output {scan_out*}
  }
}
foreach {name clock direction patterns} $interfaces {
  set ports [get_ports $patterns]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set ends [lmap path $paths {get_property $path endpoint}]
  } else {
    set paths [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set ends [lmap path $paths {get_property $path startpoint}]
  }
  set times {}
  foreach pin [register_clock_pins $ends] {
    set time [clock_arrival $pin $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    puts $result "registers $name $clock none"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $result [format "registers %s %s %d mean %.1f min %.1f max %.1f" $name $clock [llength $times] \
    $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  if {$direction eq "output"} {
    set latest [latest_arrival $ports $clock]
    set earliest [earliest_arrival $ports $clock]
    puts $result [format "output %s %s latest %.1f earliest %.1f" $name $clock $latest $earliest]
  }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Every mode holds scan_en by case analysis, so its way to the flops is not
# timed. Here it is freed in shift mode and its delay from the pin measured.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  worst_slack -max
  worst_slack -min
  set enable_pins [get_pins -hierarchical */SE]
  set port [get_ports scan_en]
  set latest [expr {[latest_arrival $enable_pins sclk] - [latest_arrival $port sclk]}]
  set earliest [expr {[earliest_arrival $enable_pins sclk] - [earliest_arrival $port sclk]}]
  puts $result [format "scan_enable %d pins earliest %.1f latest %.1f" [llength $enable_pins] $earliest $latest]
}
close $result
puts "handoff timing: $mode at $corner done"

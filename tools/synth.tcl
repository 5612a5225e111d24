# ============================================================================
# synth.tcl : gatesyn script for the whole block
# ============================================================================

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner, every Vt, macros last so that the cells set the units (ps, fF)
read_liberty {*}$env(SYNTH_LIBS)

# Cells the layout cannot use: the platform's pin-access exclusions, scan and
# gate cells that are placed by hand, and flops with no scan twin
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4_*
  DFFLQx4_*
  DFFASRHQNx1_*
  DHLx*
  DLLx*
}

set_tie_cells -per_port
set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Sources and rules
# ----------------------------------------------------------------------------
read_rtl -top $top {*}$env(SYNTH_RTL)

# Keep every unit's cells under its instance path for the floorplan groups
set_keep_hierarchy -all -across

# Registers keep their names and polarity, so that the RTL check and the
# equivalence check can pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# The clock cells of the cell_clock_* wrappers stay as instantiated, also a
# gate whose enable synthesis finds constant
set_dont_touch [get_cells -hierarchical {*u_icg *u_or *u_mux *u_select_inv}]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# High effort met 70 to 80 ps more of each fast clock than the default on
# this design, for less area, in about twice the time
synthesize -effort high -stages $out/stages

write_netlist -flat -paths $out/$top.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results                              > $out/results.txt
report_design_area                          > $out/area.txt
report_cell_usage -flat                     > $out/cells.txt
report_estimate -path_count 4               > $out/estimate.txt
report_checks -path_count 40 -digits 1      > $out/timing.txt
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -to $clock -path_count 400 -format end -digits 1 > $out/timing_$name.txt
}
report_self_check                           > $out/self_check.txt
write_register_record -flat                   $out/registers.tsv

# Area and counts by unit. A query names a cell by its kept modules joined
# with a slash, so the unit is the path ahead of the first one.
proc unit_of {name} {
  set cut [string first / $name]
  if {$cut < 0} {
    return top
  }
  return [string range $name 0 [expr {$cut - 1}]]
}

# Sums by unit and Vt, kept in one array keyed by unit,figure
proc add {key value} {
  global sums
  if {![info exists sums($key)]} {
    set sums($key) 0
  }
  set sums($key) [expr {$sums($key) + $value}]
}

array set sums {}
set units {}
foreach cell [get_cells *] {
  set unit   [unit_of [get_full_name $cell]]
  set master [get_property $cell ref_name]
  set area   [get_property $cell area]
  set kind   logic
  if {[get_property $cell is_macro]} {
    set kind macro
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    set kind flop
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set kind buffer
  }
  if {$unit ni $units} {
    lappend units $unit
  }
  foreach key [list $unit total] {
    add $key,$kind 1
    if {$kind eq "macro"} {
      add $key,macro_area $area
    } else {
      add $key,cells 1
      add $key,cell_area $area
    }
  }
  if {$kind ne "macro"} {
    add vt,[regsub {^.*_ASAP7_75t_} $master {}] 1
  }
}

set report [open $out/units.txt w]
puts $report [format "%-24s %8s %8s %8s %8s %7s %11s %11s" unit cells flops buffers logic macros cell_um2 macro_um2]
foreach unit [concat [lsort $units] total] {
  set row [list $unit]
  foreach figure {cells flop buffer logic macro cell_area macro_area} {
    lappend row [expr {[info exists sums($unit,$figure)] ? $sums($unit,$figure) : 0}]
  }
  puts $report [format "%-24s %8d %8d %8d %8d %7d %11.2f %11.2f" {*}$row]
}
close $report

set report [open $out/vt.txt w]
foreach key [lsort [array names sums vt,*]] {
  set share [expr {100.0 * $sums($key) / $sums(total,cells)}]
  puts $report [format "%-4s %8d %6.1f%%" [string range $key 3 end] $sums($key) $share]
}
close $report

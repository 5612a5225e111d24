# ============================================================================
# views.tcl : hand-off abstract, timing views, parasitics and constraints
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set view        [flow_env VIEW_KIND lib]
set corner      [flow_env VIEW_CORNER SS]
set mode        [flow_env VIEW_MODE func]
set handoff_dir [flow_env HANDOFF_DIR $root/build/handoff]
set source_dir  [flow_env HANDOFF_SOURCE $flow_dir]
set label       [flow_env HANDOFF_LABEL "database $source_dir/final.odb"]
set parasitics  [flow_env VIEW_PARASITICS ""]
set sdc_files   [list $root/constraints/$mode.sdc]
file mkdir $handoff_dir

# ----------------------------------------------------------------------------
# Headers
# ----------------------------------------------------------------------------
set corner_conditions {SS {0.63 V, 100 C} TT {0.70 V, 25 C} FF {0.77 V, 0 C}}
set sram_note "SRAM timing from the kit's typical views (TT, 0.70 V, 25 C) at\
  every corner, so every figure that passes through an SRAM is an estimate"

proc header_lines {lines} {
  global label
  return [concat [list "Block truckee, $label"] $lines]
}

proc write_with_header {file prefix lines body} {
  set out [open $file w]
  foreach line $lines {
    puts $out "$prefix$line"
  }
  set in [open $body]
  fcopy $in $out
  close $in
  close $out
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The sign-off's extraction is copied where it exists. Without it, the
# block is extracted here with the kit's rules, as the final stage does.
if {$view eq "spef"} {
  set target $handoff_dir/${design_top}_$corner.spef
  if {$parasitics ne ""} {
    if {![file exists $parasitics]} {
      flow_error "no parasitics at $parasitics"
    }
    set origin "sign-off extraction $parasitics"
    set body $parasitics
  } else {
    read_db $source_dir/final.odb
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set body $handoff_dir/${design_top}_$corner.raw.spef
    write_spef $body
    set origin "extraction with [file tail $platform_dir/rcx_patterns.rules], without the\
      sign-off's via resistances"
  }
  set lines [header_lines [list "Parasitics for corner $corner ([dict get $corner_conditions $corner])" \
    "Source: $origin" \
    "The kit's extraction rules hold one corner, so the three corners carry the same values"]]
  write_with_header $target "// " $lines $body
  if {$parasitics eq ""} {
    file delete $body
  }
  puts "Wrote the spef view ($corner) to $handoff_dir"
  exit
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The block's signals use M1 to M7 over its whole area, so those layers are
# closed. M8 is closed only under the grid's straps, and the M9 straps are
# the supply pins, which leaves the gaps between straps to the chip.
if {$view eq "lef"} {
  read_libraries [list $corner]
  read_db $source_dir/final.odb
  set block [ord::get_db_block]
  foreach clock {lclk cclk rclk sclk} {
    [$block findBTerm $clock] setSigType CLOCK
  }

  set target $handoff_dir/$design_top.lef
  set raw $handoff_dir/$design_top.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw

  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_rect [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set obstruction [list "  OBS"]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend obstruction "    LAYER $layer ;" "      RECT $die_rect ;"
  }

  set straps {}
  foreach net [list $supply_net $ground_net] {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          lappend straps [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {double([$box xMin]) / $dbu}] \
            [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
      }
    }
  }
  if {[llength $straps] == 0} {
    flow_error "no M8 straps in the grid"
  }
  lappend obstruction "    LAYER M8 ;" {*}[lsort -unique $straps] "  END"

  set in [open $raw]
  set text [read $in]
  close $in
  if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n[join $obstruction \n]\n" text]} {
    flow_error "the abstract has no obstruction section"
  }
  set lines [header_lines [list "Abstract: pins on their layers, M1 to M7 closed, M8 closed under the straps" \
    "Supply pins VDD and VSS are the M9 straps"]]
  set out [open $target w]
  foreach line $lines {
    puts $out "# $line"
  }
  puts -nonewline $out $text
  close $out
  file delete $raw
  puts "Wrote the lef view to $handoff_dir"
  exit
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
# Each view is written in a session of its own with one corner loaded. With
# several corners in one session the fast view takes the slow delays.
read_libraries [list $corner]
read_db $source_dir/final.odb
set clock_tree_built 1

# The timing view is written without the port drivers, which would count the
# slow library's clock driver into every arc.
if {$view eq "lib"} {
  rename set_driving_cell set_driving_cell_of_sdc
  proc set_driving_cell {args} {}
}
read_constraints
set_propagated_clock [all_clocks]
read_spef [flow_env VIEW_SPEF $handoff_dir/${design_top}_$corner.spef]

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
if {$view eq "lib"} {
  set target $handoff_dir/${design_top}_$corner.lib
  set raw $handoff_dir/${design_top}_$corner.raw.lib
  write_timing_model -corner $corner -library_name ${design_top}_$corner \
    -cell_name $design_top $raw

  set in [open $raw]
  set text [read $in]
  close $in
  set summary "ESTIMATE: $design_top at $corner, $mode mode, typical-only SRAM timing"
  if {![regsub {comment : "[^"]*";} $text "comment : \"$summary\";" text]} {
    flow_error "the timing model has no comment attribute"
  }
  set lines [header_lines [list "Timing model for corner $corner ([dict get $corner_conditions $corner]), $mode mode" \
    "Constraints: constraints/$mode.sdc without set_driving_cell" \
    "Parasitics: ${design_top}_$corner.spef" \
    "ESTIMATE: $sram_note" \
    "Arcs count from the clock pins and carry no derate, so the chip's own derate applies"]]
  set out [open $target w]
  puts $out "/*"
  foreach line $lines {
    puts $out " * $line"
  }
  puts $out " */"
  puts -nonewline $out $text
  close $out
  file delete $raw
  puts "Wrote the lib view ($corner, $mode) to $handoff_dir"
  exit
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets name the register nearest the mean clock arrival, chosen
# at this session's corner.
if {$view ne "sdc"} {
  flow_error "unknown view $view"
}
set target $handoff_dir/${design_top}_$mode.sdc
set raw $handoff_dir/${design_top}_$mode.raw.sdc
write_sdc -map_hpins $raw
set lines [header_lines [list "Constraints of $mode mode, from constraints/$mode.sdc" \
  "Reference pins of the port budgets chosen at corner $corner" \
  "Port drive, load and derates are the block's own environment"]]
write_with_header $target "# " $lines $raw
file delete $raw
puts "Wrote the sdc view ($mode) to $handoff_dir"


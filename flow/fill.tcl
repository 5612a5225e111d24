# ============================================================================
# fill.tcl : filler cells in every row gap
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 8_eco.odb $timing_corners 1

filler_placement $filler_cells
global_connect

tee -variable placement_check -quiet {check_placement -verbose}
puts $placement_check
if {[regexp -nocase {violation|error} $placement_check]} {
  flow_error "placement is not legal after fill"
}
check_supplies

# ----------------------------------------------------------------------------
# Row gaps
# ----------------------------------------------------------------------------
# Every site of every row must hold a cell, so the free sites are counted.
set block [ord::get_db_block]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [$box xMin]
  set spans [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$high <= [$box xMin] || $low >= [$box xMax]} {
      continue
    }
    if {$low > $x} {
      incr gaps
    }
    set x [expr {max($x, $high)}]
  }
  if {$x < [$box xMax]} {
    incr gaps
  }
}
if {$gaps > 0} {
  flow_error "$gaps gaps in the rows hold no cell"
}

set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    incr fillers
  }
}
save_stage 9_fill

set file [open $report_dir/9_fill.rpt w]
puts $file "Stage 9_fill"
puts $file "  $fillers filler cells, no gap left in [llength [$block getRows]] rows"
close $file

# ============================================================================
# taps_scan.tcl : well taps and scan flop swap
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
lassign $macro_halo halo_x halo_y
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $halo_x -halo_width_y $halo_y
global_connect

# Each row piece must hold a tap, or its cells have no well tie.
set taps [dict create]
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    incr tap_count
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach tap [dict get $taps [$box yMin]] {
      lassign $tap low high
      if {$low >= [$box xMin] && $high <= [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr bare
    if {$bare <= 10} {
      puts "row [$row getName] from [$box xMin] to [$box xMax] at [$box yMin] has no tap"
    }
  }
}
if {$bare > 0} {
  flow_error "$bare row pieces have no tap"
}
puts "Taps: $tap_count in [llength [$block getRows]] row pieces"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The scan twins have two more pins than the plain flops, so each flop is
# replaced by a new instance of the same name and nets. SI and SE are left
# open for the stitching after placement.
proc scan_twin {master} {
  foreach {plain twin} $::scan_twins {
    if {[string match ${plain}_* $master]} {
      return $twin[string range $master [string length $plain] end]
    }
  }
  return ""
}

set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set twin_name [scan_twin [$master getName]]
  if {$twin_name eq ""} {
    if {![string match ICG* [$master getName]]} {
      lappend missing "[$inst getName] ([$master getName])"
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    flow_error "no master $twin_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  $inst rename "${name}__plain"
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  odb::dbInst_destroy $inst
  incr swapped
}

if {[llength $missing] > 0} {
  puts [join [lrange $missing 0 9] \n]
  flow_error "[llength $missing] registers have no scan twin"
}
puts "Scan flops: $swapped swapped"

global_connect
check_supplies
check_macros
save_stage 3_taps_scan
report_stage 3_taps_scan

# ============================================================================
# handoff_abstract.tcl : hand-off abstract and timing views in a small top
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set check_dir   $::env(CHECK_DIR)
set reference   $::env(CHECK_REFERENCE)
set corners     {SS TT FF}
set faults      {}

proc fault {text} {
  lappend ::faults $text
  if {[llength $::faults] <= 40} {
    puts "FAULT $text"
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_lef $handoff_dir/truckee.lef

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $handoff_dir/truckee_$corner.lib
}

set db [ord::get_db]
set master [$db findMaster truckee]
if {$master eq "NULL"} {
  puts "FAULT the abstract holds no macro truckee"
  exit 1
}
set dbu [[$db getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Small top
# ----------------------------------------------------------------------------
# Every pin of the block is a port of the top, so that the timing views are
# timed from the top's own ports.
set signal_pins {}
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  dict set signal_pins $name [string tolower [$mterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set width [expr {$bit + 1}]
    if {![dict exists $buses $base] || [dict get $buses $base] < $width} {
      dict set buses $base $width
    }
  }
}

set declarations {}
set connections {}
set names {}
dict for {name direction} $signal_pins {
  if {[regexp {^(\w+)\[\d+\]$} $name -> base]} {
    if {$base in $names} {
      continue
    }
    lappend declarations "  $direction \[[expr {[dict get $buses $base] - 1}]:0\] $base;"
    set name $base
  } else {
    lappend declarations "  $direction $name;"
  }
  lappend names $name
  lappend connections "    .$name\($name\)"
}
set top_file $check_dir/chip_top.v
set file [open $top_file w]
puts $file "module chip_top ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  truckee u_block ("
puts $file [join $connections ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file

read_verilog $top_file
link_design chip_top

# The block stands 19.2 um in from the top's corner, a whole number of M5
# and M7 pitches, so its pins stay on the top's tracks.
set offset 19.2
set top_width  [expr {2 * $offset + double([$master getWidth]) / $dbu}]
set top_height [expr {2 * $offset + double([$master getHeight]) / $dbu}]
initialize_floorplan -die_area [list 0 0 $top_width $top_height] \
  -core_area [list 2.16 2.16 [expr {$top_width - 2.16}] [expr {$top_height - 2.16}]] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set instance [$block findInst u_block]

# A pin off the tracks stops the macro placer. The block is then placed
# directly, so that the remaining checks still run.
if {[catch {place_macro -macro_name u_block -location [list $offset $offset] -orientation R0} message]} {
  fault "the block does not place on the top's tracks: $message"
  $instance setOrigin [expr {round($offset * $dbu)}] [expr {round($offset * $dbu)}]
  $instance setPlacementStatus FIRM
}
if {[$instance getPlacementStatus] ni {FIRM LOCKED FIXED PLACED}} {
  fault "the block is not placed in the top"
}
lassign [$instance getOrigin] origin_x origin_y

# ----------------------------------------------------------------------------
# Outline and pins
# ----------------------------------------------------------------------------
proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

set expected_pins {}
set macros {}
set file [open $reference]
while {[gets $file line] >= 0} {
  set words [split $line]
  switch [lindex $words 0] {
    die {
      lassign [lrange $words 1 4] die_llx die_lly die_urx die_ury
    }
    pin {
      dict set expected_pins [lindex $words 1] [lrange $words 2 end]
    }
    macro {
      lappend macros [lrange $words 1 end]
    }
  }
}
close $file

set width [to_dbu [expr {$die_urx - $die_llx}]]
set height [to_dbu [expr {$die_ury - $die_lly}]]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fault "abstract size [$master getWidth] x [$master getHeight] differs from the layout's $width x $height"
}

set edges {south 0 north 0 west 0 east 0}
dict for {name expected} $expected_pins {
  lassign $expected direction layer llx lly urx ury
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fault "pin $name is missing from the abstract"
    continue
  }
  if {[string tolower [$mterm getIoType]] ne $direction} {
    fault "pin $name is [string tolower [$mterm getIoType]] in the abstract, $direction in the layout"
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set wanted [list $layer [to_dbu $llx] [to_dbu $lly] [to_dbu $urx] [to_dbu $ury]]
  if {$shapes ne [list $wanted]} {
    fault "pin $name is $shapes in the abstract, $wanted in the layout"
    continue
  }
  set iterm [$instance findITerm $name]
  set placed [$iterm getBBox]
  if {[$placed xMin] != $origin_x + [lindex $wanted 1] || [$placed yMin] != $origin_y + [lindex $wanted 2]} {
    fault "pin $name is not at its place in the top"
  }
  if {[lindex $wanted 2] == 0} {
    dict incr edges south
  } elseif {[lindex $wanted 4] == $height} {
    dict incr edges north
  } elseif {[lindex $wanted 1] == 0} {
    dict incr edges west
  } elseif {[lindex $wanted 3] == $width} {
    dict incr edges east
  } else {
    fault "pin $name lies on no edge"
  }
}
dict for {name direction} $signal_pins {
  if {![dict exists $expected_pins $name]} {
    fault "pin $name of the abstract is not in the layout"
  }
}

# ----------------------------------------------------------------------------
# Obstructions and supplies
# ----------------------------------------------------------------------------
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $obstructions $layer] || [list 0 0 $width $height] ni [dict get $obstructions $layer]} {
    fault "$layer is not closed over the whole block"
  }
}
foreach macro $macros {
  lassign $macro name macro_master x y
  set size [$db findMaster $macro_master]
  set box [list [to_dbu $x] [to_dbu $y] [expr {[to_dbu $x] + [$size getWidth]}] [expr {[to_dbu $y] + [$size getHeight]}]]
  foreach layer {M1 M2 M3 M4} {
    set covered 0
    foreach obstruction [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
      lassign $obstruction olx oly oux ouy
      if {$olx <= [lindex $box 0] && $oly <= [lindex $box 1] && $oux >= [lindex $box 2] && $ouy >= [lindex $box 3]} {
        set covered 1
      }
    }
    if {!$covered} {
      fault "macro $name is open on $layer"
    }
  }
}
set strap_area 0.0
foreach strap [expr {[dict exists $obstructions M8] ? [dict get $obstructions M8] : {}}] {
  lassign $strap llx lly urx ury
  set strap_area [expr {$strap_area + double($urx - $llx) * ($ury - $lly)}]
}
set strap_share [expr {100.0 * $strap_area / (double($width) * $height)}]
if {$strap_share <= 0.0 || $strap_share >= 100.0} {
  fault [format "M8 obstruction covers %.1f%% of the block, not the straps alone" $strap_share]
}

set supply_straps {}
foreach {name type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  set count 0
  if {$mterm ne "NULL" && [$mterm getSigType] eq $type} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    fault "supply pin $name has no M9 strap"
  }
  lappend supply_straps "$name $count"
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
foreach corner $corners {
  set ports {}
  foreach pin [get_lib_pins truckee_$corner/truckee/*] {
    dict set ports [get_name $pin] [get_property $pin direction]
  }
  dict for {name direction} $signal_pins {
    if {![dict exists $ports $name]} {
      fault "pin $name is missing from the $corner timing view"
    } elseif {[dict get $ports $name] ne $direction} {
      fault "pin $name is [dict get $ports $name] in the $corner timing view"
    }
  }
}

# Output arrivals through the model, from the top's clock ports, with the
# block's own port load
create_clock -name lclk -period 888.8 [get_ports lclk]
create_clock -name cclk -period 800 [get_ports cclk]
create_clock -name rclk -period 10000 [get_ports rclk]
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]

proc latest_arrival {pins clock corner} {
  set latest ""
  foreach pin $pins {
    sta::redirect_string_begin
    report_arrival -scene $corner $pin
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {![string match "($clock *" [string trim $line]]} {
        continue
      }
      foreach {all early late} [regexp -all -inline {(-?[0-9.]+):(-?[0-9.]+)} $line] {
        if {$latest eq "" || $late > $latest} {
          set latest $late
        }
      }
    }
  }
  return $latest
}

set result [open $check_dir/abstract.txt w]
set outputs {
  link_outputs    lclk {lnk*_tx_flit* lnk*_tx_valid}
  quad_outputs    cclk {qd*_req_flit* qd*_req_valid qd*_rsp_ready*}
  register_output rclk {reg_ack reg_rdata*}
}
foreach {name clock patterns} $outputs {
  set arrivals {}
  foreach corner $corners {
    set latest [latest_arrival [get_ports $patterns] $clock $corner]
    if {$latest eq ""} {
      fault "the $corner timing view gives $name no arrival from $clock"
      set latest 0
    }
    dict set arrivals $corner $latest
    puts $result [format "output %s %s %s latest %.1f" $name $clock $corner $latest]
  }
  if {!([dict get $arrivals SS] > [dict get $arrivals TT] && [dict get $arrivals TT] > [dict get $arrivals FF])} {
    fault "$name arrivals do not fall from SS to TT to FF: $arrivals"
  }
}

puts $result [format "abstract size %.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
puts $result "pins $edges"
puts $result "supply straps $supply_straps"
puts $result [format "M8 obstruction %.1f%%" $strap_share]
puts $result "macros covered [llength $macros]"
puts $result "faults [llength $faults]"
close $result

if {[llength $faults] > 0} {
  puts "handoff abstract: [llength $faults] faults"
  exit 1
}
puts "handoff abstract: pass"

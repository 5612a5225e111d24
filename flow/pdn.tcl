# ============================================================================
# pdn.tcl : power grid from M1 rails to the M9 bump straps
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
check_supplies

set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
proc strap {grid layer values} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $values width] \
    -spacing [dict get $values spacing] -pitch [dict get $values pitch] \
    -offset [dict get $values offset]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $row_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $row_pitch -offset 0 -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core M7 $m7_strap
strap core M8 $m8_strap
strap core M9 $m9_strap

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The macros' supply pins are thin horizontal M4 bars across the whole
# macro. The core's M5 straps alone crossed each register file once a net,
# and the drop at the request RAMs reached 3.3%, so the macros get M5 straps
# of their own at a quarter of the core's pitch, joined to the bars and to
# the core's M6 straps.
lassign $macro_halo halo_x halo_y
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
strap macros M5 $macro_m5_strap
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_macros
check_grid 2_pdn floorplan

# Vias onto each macro's supply pins
proc via_bottom {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  if {$via eq "NULL"} {
    return ""
  }
  return [[$via getBottomLayer] getName]
}

set block [ord::get_db_block]
set macros [macro_insts]
set joined [dict create]
foreach net [list $supply_net $ground_net] {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [via_bottom $box] ne "M4"} {
        continue
      }
      foreach inst $macros {
        set outline [$inst getBBox]
        if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] &&
            [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
          dict incr joined "[$inst getName] $net"
          break
        }
      }
    }
  }
}
foreach inst $macros {
  foreach net [list $supply_net $ground_net] {
    if {![dict exists $joined "[$inst getName] $net"]} {
      flow_error "macro [$inst getName] has no via onto its $net pins"
    }
  }
}
puts "Macros joined to the grid: [expr {[dict size $joined] / 2}]"

save_stage 2_pdn
source [file join [file dirname [info script]] power_sources.tcl]
report_stage 2_pdn

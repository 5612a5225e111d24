# ============================================================================
# sram_clock_check.tcl : no SRAM clock pin below a bank's clock gate
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage  [flow_env SRAM_CLOCK_STAGE 6_cts]
set damage [flow_env SRAM_CLOCK_DAMAGE 0]

open_stage $stage.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Damage for the self-test
# ----------------------------------------------------------------------------
# The first SRAM clock pin moves to the output of the first bank gate
if {$damage} {
  set gated ""
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [bank_gate_above [$inst findITerm CLK]] eq ""} {
      set owner 0
      foreach {domain pattern} $clock_sources {
        if {[string match $pattern [$inst getName]]} {
          set owner 1
        }
      }
      if {!$owner} {
        set gated [[$inst findITerm GCLK] getNet]
        break
      }
    }
  }
  if {$gated eq ""} {
    flow_error "no bank clock gate to damage the design with"
  }
  set moved ""
  foreach inst [macro_insts] {
    foreach iterm [$inst getITerms] {
      if {$moved eq "" && [[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
        $iterm connect $gated
        set moved "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  puts "damage: $moved moved to [$gated getName]"
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
set pins 0
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
      incr pins
    }
  }
}
if {$pins == 0} {
  flow_error "no SRAM clock pin found"
}
set faults [sram_clock_faults]
foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults] > 0} {
  flow_error "[llength $faults] of $pins SRAM clock pins lie below a bank's clock gate"
}
puts "PASS $pins SRAM clock pins, none below a bank's clock gate"

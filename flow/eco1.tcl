# ============================================================================
# eco1.tcl : receiver timeout fix on the frozen routed block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set start_dir  [flow_env ECO_START_DIR $root/build/flow]
set patch_file [flow_env ECO_PATCH $flow_dir/eco1.patch]

# ----------------------------------------------------------------------------
# Frozen database
# ----------------------------------------------------------------------------
read_libraries $timing_corners
read_db $start_dir/final.odb
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
read_modes $timing_modes $timing_corners
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers
foreach corner $timing_corners {
  read_spef -corner $corner $start_dir/10_final.spef
}
report_stage eco1.before $timing_corners

set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# Each line of the patch either makes a cell of the new netlist's, named
# after the gate it copies, or moves one gate input to another net. The nets
# named must exist as the patch expects, or the stage stops.
# The database keeps brackets in names escaped, as DEF writes them
proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

global_route -start_incremental

set touched {}
set created {}
set created_insts {}
set patch [open $patch_file]
while {[gets $patch line] >= 0} {
  set kind [lindex $line 0]
  if {$kind eq "create"} {
    lassign $line - name master_name output net_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      flow_error "ECO cell $name: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    [$inst findITerm $output] connect $net
    foreach {pin source} [lrange $line 5 end] {
      set source_net [find_object Net $source]
      if {$source_net eq "NULL"} {
        flow_error "ECO cell $name: no net $source"
      }
      [$inst findITerm $pin] connect $source_net
      lappend touched $source_net
    }
    dict set created $net_name $net
    lappend created_insts $inst
  } elseif {$kind eq "rewire"} {
    lassign $line - inst_name pin old_name new_name
    set inst [find_object Inst $inst_name]
    if {$inst eq "NULL"} {
      flow_error "ECO rewire: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net eq "NULL" || [plain_name $old_net] ne $old_name} {
      flow_error "ECO rewire: $inst_name/$pin is not on $old_name"
    }
    if {[dict exists $created $new_name]} {
      set new_net [dict get $created $new_name]
    } else {
      set new_net [find_object Net $new_name]
    }
    if {$new_net eq "NULL"} {
      flow_error "ECO rewire: no net $new_name"
    }
    $iterm disconnect
    $iterm connect $new_net
    lappend touched $old_net $new_net
  } elseif {$kind ne ""} {
    flow_error "ECO patch: unknown line '$line'"
  }
}
close $patch

# New cells go beside the pins that they drive and read, and only they
# move in legalization. Fill gives way where they land.
set created_count [dict size $created]
if {$created_count > 0} {
  foreach inst $created_insts {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [[$other getInst] getLocation] other_x other_y
          incr x $other_x
          incr y $other_y
          incr count
        }
      }
    }
    $inst setLocation [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]
    $inst setPlacementStatus PLACED
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $created_insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  remove_fillers
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $filler_cells
  global_connect
  foreach inst $created_insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$iterm getNet]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
set rerouted {}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental

detailed_route -output_drc $report_dir/eco1.drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
set drc_count [router_violations $report_dir/eco1.drc.rpt]
if {$drc_count > 0} {
  flow_error "the router left $drc_count violations after the ECO"
}

tee -variable placement_check -quiet {check_placement -verbose}
if {[regexp -nocase {violation|error} $placement_check]} {
  puts $placement_check
  flow_error "placement is not legal after the ECO"
}
check_supplies

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [concat $filler_cells $tap_master] $flow_dir/final.v

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Cells against the start, fill and taps included
set added 0
set moved 0
set resized 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] location master
  if {$location ne [$inst getLocation]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed 0
foreach name [dict keys $start_cells] {
  if {![dict exists $present $name]} {
    incr removed
  }
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco1.spef
foreach corner $timing_corners {
  read_spef -corner $corner $flow_dir/eco1.spef
}
report_stage eco1 $timing_corners

set file [open $report_dir/eco1.rpt a]
foreach line [list "Cells added: $added" "Cells removed: $removed" "Cells resized: $resized" \
                   "Cells moved: $moved" "Nets rerouted: [llength $rerouted]" \
                   "Router DRC violations: $drc_count"] {
  puts $file $line
  puts $line
}
foreach name $rerouted {
  puts $file "  rerouted $name"
}
close $file

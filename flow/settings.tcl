# ============================================================================
# settings.tcl : layout settings by stage
# ============================================================================

proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Design, kit and run
# ----------------------------------------------------------------------------
set root          [flow_env ROOT [file normalize [file join [file dirname [info script]] ..]]]
set design_top    truckee
set netlist       [flow_env FLOW_NETLIST $root/build/synth/truckee.v]
set sdc_files     [flow_env FLOW_SDC $root/constraints/func.sdc]
set flow_dir      [flow_env FLOW_DIR $root/build/flow]
set report_dir    $flow_dir/reports
set threads       [flow_env THREADS 8]

set platform_dir  [flow_env FLOW_HOME /opt/orfs/flow]/platforms/asap7
set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours   {R L SL}
set lib_corner    SS
set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128}
set site_name     asap7sc7p5t
set rc_script     $platform_dir/setRC.tcl

set supply_net    VDD
set ground_net    VSS

# ----------------------------------------------------------------------------
# 1 Floorplan
# ----------------------------------------------------------------------------
# Utilization counts standard cells and macros over the core, as synthesized.
# The outline was fixed at the RTL freeze to 52% of run p9's synthesis at
# 1.6:1, in whole sites and rows, and later changes must fit that die.
set utilization   0.52
set aspect_ratio  1.6
set core_width    263.520
set core_height   164.700
set core_margin   2.16

# Macros are placed on a 2.16 um grid in y, the common multiple of the row
# height and the M4 pitch, so that their M4 pins sit on tracks. In x an M5
# track must pass 12 nm outside each macro's pin edge. A track over the pins
# themselves drew the router's vias past the pins into the macro, where their
# M4 ends broke spacing to the macro's supply bars.
set macro_grid_y        2.16
set macro_track_pitch   0.048
set macro_track_offset  0.012
set macro_pin_clearance 0.012
set macro_halo    {1.08 2.16}
set central_width 40.0
set channel_width 10.0

# Each link's macros are found under its instance, by master
set link_instance  {g_link\[%d\].*}
set retry_master   fakeram_256x128
set reorder_master fakeregfile_128x64
set request_master fakeregfile_64x64

# Unit regions, by instance pattern. A region is sized from the area of its
# cells at the given density, and never shorter than its least height.
set region_type        INCLUSIVE
set region_density     0.6
set register_port      u_reg_port.*
set register_min_height 8.64
set lclk_controller    u_lclk_ctrl.*
set cclk_controller    u_cclk_ctrl.*
set controller_width   6.0
set controller_height  4.32

# Pins, west to east on the south edge and on the north edge
set south_ports {}
foreach n {0 1 2 3} {
  lappend south_ports lnk${n}_rx_flit lnk${n}_rx_valid lnk${n}_tx_flit lnk${n}_tx_valid
  lappend south_ports qd${n}_req_flit qd${n}_req_valid qd${n}_req_ready
  lappend south_ports qd${n}_rsp_flit qd${n}_rsp_valid qd${n}_rsp_ready
}
set north_west_ports {reg_req reg_wr reg_addr reg_wdata reg_ack reg_rdata rclk rrst_n lrst_n}
set north_centre_ports {lclk cclk}
set north_east_ports {crst_n sclk scan_mode scan_en occ_lclk_en occ_cclk_en scan_in scan_out}
set pin_layers    {M5 M7}
set north_span    80.0

# Each south port's registers stand over its own pins in a strip along the
# south edge. A port's register is the one register that a bit reaches
# through buffers, inverters and at most strip_gate_depth gates (an enable's
# mux or a valid's reset gate), so a bit that fans out to many, such as a
# ready, is left to the placer. The placer keeps every other cell out of a
# region, so each region is only as tall as its registers need. The density
# counts plain flops, which grow by a quarter in the scan swap.
set strip_height      25.0
set strip_density     0.5
set strip_gate_depth  1

# ----------------------------------------------------------------------------
# 2 Power grid
# ----------------------------------------------------------------------------
set rail_width    0.018
set row_pitch     0.54
# A request RAM is 8.36 um wide, so M7 straps at a pitch of 10.8 um left some
# RAMs with none of a net above them, and their current ran sideways on M6 to
# the next, with the drop reaching 2.1% there. M7 straps now stand every
# 5.4 um, and the macro M5 straps are 0.216 um wide.
set m5_strap      {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set macro_m5_strap {width 0.216 spacing 0.072 pitch 1.35 offset 0.300}
set m6_strap      {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap      {width 0.544 spacing 0.544 pitch 5.4 offset 1.0}
set m8_strap      {width 1.6 spacing 2.4 pitch 8.0 offset 2.0}
set m9_strap      {width 1.6 spacing 2.4 pitch 8.0 offset 2.0}

# Default vias between M6 and M7 and between M8 and M9 break the cut spacing
# rules of the kit's deck, so they get an explicit cut pitch.
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# M8 and M9 have no resistance in the platform, so drop analysis stops.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Bumps of each supply sit on a 40 um grid, the two supplies offset by half a
# pitch in x and y. Straps of one net are 8 um apart on M9, so a 16 um pad
# centred between two of them covers both.
set bump_pitch    40.0
set bump_pad      16.0
set bump_points   5

# ----------------------------------------------------------------------------
# 3 Taps and scan flops
# ----------------------------------------------------------------------------
set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25
set scan_twins {
  DFFHQNx1_ASAP7_75t SDFHx1_ASAP7_75t
  DFFHQNx2_ASAP7_75t SDFHx2_ASAP7_75t
  DFFHQNx3_ASAP7_75t SDFHx3_ASAP7_75t
  DFFLQNx1_ASAP7_75t SDFLx1_ASAP7_75t
  DFFLQNx2_ASAP7_75t SDFLx2_ASAP7_75t
  DFFLQNx3_ASAP7_75t SDFLx3_ASAP7_75t
}

# ----------------------------------------------------------------------------
# 4 Placement and scan chains
# ----------------------------------------------------------------------------
set place_density 0.62
set timing_driven 1

# The tightest spots of the global route (the receivers beside the crossbar
# and the south strip) reached 120% of what detailed routing can fill, so the
# placer swells cells until a spot's demand is 90% of its capacity, not 100%.
set place_routing_aim 0.9
set signal_layers M2-M7
set clock_layers  M5-M7
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# The delay cells fall under *xp* but are freed for hold repair, since one
# takes the place of two or three small buffers.
set hold_cells    {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Clock domains by the cell that drives the root of each tree
set clock_sources {
  lclk u_lclk_ctrl.*
  cclk u_cclk_ctrl.*
  rclk u_rclk_mux.*
}
set chain_limit   450
set sync_first_stage {*stage1*}
set scan_buffer   BUFx4_ASAP7_75t_R
set scan_upper    BUFx12f_ASAP7_75t_R
set scan_fanout   24
set tie_low_cell  {TIELOx1_ASAP7_75t_R L}

# Global routing keeps more of each layer in hand the lower it is, where pin
# access and vias take tracks. The router takes a reserve in whole tracks of
# each 0.57 um gcell, rounded down, and a gcell holds only nine M6 or M7
# tracks, so 0.05 on M6 cost one track in nine (12%) and 0.15 on M7 two
# (22%). Over the macros only M5 to M7 are free, and the inner links' stacks
# are crossed on M6 alone, where no cell pin needs room. M6 therefore keeps
# no reserve and M7 one track. A gcell holds 15 M2 tracks, of which 0.30
# kept five and 0.25 keeps four, which left single M2 tracks over at the
# receivers of run p9's first pass with five.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.0 M7 0.10}

# The route stage keeps 0.10 of M5 in place of the placer's 0.15. The macros'
# own M5 straps already take the tracks over the register files, and with
# the link receiver's change one M5 edge at the corner of link 1's request
# RAM ran a track over, while the layer as a whole was 30% used. The placer
# keeps 0.15, so that placement and the tree are unchanged.
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.10 M6 0.0 M7 0.10}

# Clock nets have no tree yet, so the congestion route leaves them out.
set congestion_fanout_limit 1000

# ----------------------------------------------------------------------------
# 6 Clock trees and repair
# ----------------------------------------------------------------------------
# From the tree on, timing is repaired and reported at both corners, in the
# func mode and in shift, where every register takes sclk through its own
# tree.
set timing_corners {SS FF}
set timing_modes   {func shift}

# The platform prices clock wires at 51 ohm/um, and the trees run on M5 at 19.
# The tree cells are SLVT: with LVT cells the placement of release 1.2 gave
# lclk 354.5 ps of insertion in shift at SS, over the 350 ps budget, and
# SLVT cells gave 295.9 ps.
set clock_wire_layer        M5
set clock_buffers           {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer       BUFx16f_ASAP7_75t_SL

# Clock nets take twice the width and spacing on M5 to M7, where the trunks
# run, against resistance and coupling over about 270 um.
set clock_ndr_layers        M5:M7
set clock_ndr_scale         *2

# The tree's skew bound keeps a reserve under the 80 ps limit for routing.
set tree_skew               60
set macro_clock_pins        {clk wclk rclk}
set macro_clock_buffer      BUFx4_ASAP7_75t_L
set macro_clock_buffer_pins {A Y}
set hold_margin             5

# The rclk tree is delayed by buffers at its root until its mean arrival in
# shift is within the tolerance of the fast trees', in ps
set rclk_delay_buffer       BUFx4_ASAP7_75t_L
set rclk_delay_tolerance    10
set rclk_delay_limit        40
set setup_margin            0

# Limits of the clock report, in ps
set insertion_limit         350
set skew_limit              80

# ----------------------------------------------------------------------------
# 7 Routing
# ----------------------------------------------------------------------------
# Detailed routing starts only from a global route within this overflow.
# One edge over by a track passes: run p14's global route left one vertical
# edge in link 1's column at 22 of 21 tracks after 50 rounds and after 100,
# and detailed routing left no violation there.
set route_bottom_layer   M2
set route_top_layer      M7
set route_overflow_limit [flow_env ROUTE_OVERFLOW_LIMIT 1]

# ----------------------------------------------------------------------------
# 8 Fill
# ----------------------------------------------------------------------------
# Each gap takes fill of its neighbours' threshold implant
set filler_cells {}
foreach flavour $vt_flavours {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# ----------------------------------------------------------------------------
# 9 Final views and GDS
# ----------------------------------------------------------------------------
set layer_tech      $platform_dir/KLayout/asap7.lyt
set cell_gds        [lmap flavour $vt_flavours {string cat $platform_dir/gds/asap7sc7p5t_28_ ${flavour} _220121a.gds}]
set gds_allow_empty {fake.*}

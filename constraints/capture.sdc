# ============================================================================
# capture.sdc : at-speed capture mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The launch and capture pulses come at the full fast clock rate, and sclk
# clocks the rclk registers
create_clock -name lclk -period 888.8 [get_ports lclk]
create_clock -name cclk -period 800   [get_ports cclk]
create_clock -name sclk -period 10000 [get_ports sclk]

set_clock_uncertainty -setup 30  [get_clocks {lclk cclk}]
set_clock_uncertainty -setup 200 [get_clocks sclk]
set_clock_uncertainty -hold  8   [all_clocks]

set slow_clocks    [get_clocks sclk]
set register_clock sclk

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Capture mode: scan_mode high selects sclk for the rclk registers, and
# scan_en low closes the controllers' sclk gates. Both occ enables are left
# free, so that one mode times the pulse pairs of lclk and of cclk. A pattern
# pulses one of them only, and the paths between them keep the crossing bound.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The sclk side of each controller's output OR is held at 0 as well, since
# synthesis does not carry a constant enable through a clock gate
set_case_analysis 0 [get_pins -hierarchical *u_or/B]

# ----------------------------------------------------------------------------
# Ports and crossings
# ----------------------------------------------------------------------------
set constraints_dir [file dirname [info script]]
set scan_shifts 0
source $constraints_dir/environment.sdc
source /opt/signoff/sdc.tcl
source $constraints_dir/ports.sdc
source $constraints_dir/test_ports.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/async_inputs.sdc

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# scan_in reaches only the unselected scan input of each chain's first
# flop, so it is bounded like an asynchronous input to keep that pin checked
set_max_delay 400 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

# scan_en is low, so the chains do not shift. What a capture leaves on
# scan_out is sampled only after scan_en rises again, a full sclk cycle later.
set_false_path -to   [get_ports scan_out*]

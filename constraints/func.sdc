# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# sclk may run in this mode, and it clocks the controllers' idle synchronizers
create_clock -name lclk -period 888.8 [get_ports lclk]
create_clock -name cclk -period 800   [get_ports cclk]
create_clock -name rclk -period 10000 [get_ports rclk]
create_clock -name sclk -period 10000 [get_ports sclk]

set_clock_uncertainty -setup 30  [get_clocks {lclk cclk}]
set_clock_uncertainty -setup 200 [get_clocks {rclk sclk}]
set_clock_uncertainty -hold  8   [all_clocks]

set slow_clocks    [get_clocks {rclk sclk}]
set register_clock rclk

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Func mode holds both test pins low: the controllers' sclk gates are closed
# and the rclk registers take rclk
set_case_analysis 0 [get_ports scan_mode]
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

# scan_en is low, so the chains do not shift and their ends carry nothing
# that the test controller samples in this mode
set_false_path -to   [get_ports scan_out*]

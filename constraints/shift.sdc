# ============================================================================
# shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# sclk reaches every register through the controllers' sclk gates and the
# rclk select. The free-running fast clocks still clock the controllers' own
# registers, which stay off the chains.
create_clock -name sclk -period 10000 [get_ports sclk]
create_clock -name lclk -period 888.8 [get_ports lclk]
create_clock -name cclk -period 800   [get_ports cclk]

set_clock_uncertainty -setup 200 [get_clocks sclk]
set_clock_uncertainty -setup 30  [get_clocks {lclk cclk}]
set_clock_uncertainty -hold  8   [all_clocks]

set slow_clocks [get_clocks sclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode holds both test pins high
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# In shift the capture state and func enable of each controller are low, so
# its fast gate stays closed and the fast side of its output OR is held at 0.
# The fast clock then goes no further than the controller's own registers.
set_case_analysis 0 [get_pins -hierarchical *u_or/A]

# ----------------------------------------------------------------------------
# Ports and crossings
# ----------------------------------------------------------------------------
set constraints_dir [file dirname [info script]]
set scan_shifts 1
source $constraints_dir/environment.sdc
source /opt/signoff/sdc.tcl
source $constraints_dir/test_ports.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/async_inputs.sdc

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# The test controller holds the functional inputs and ignores the functional
# outputs while it shifts, and drives and samples them as it does its own pins
set functional_inputs  [get_ports {lnk*_rx_flit* lnk*_rx_valid qd*_req_ready qd*_rsp_flit* qd*_rsp_valid reg_req reg_wr reg_addr* reg_wdata*}]
set functional_outputs [get_ports {lnk*_tx_flit* lnk*_tx_valid qd*_req_flit* qd*_req_valid qd*_rsp_ready* reg_ack reg_rdata*}]

set_input_delay  {*}$test_clock -max 9000 $functional_inputs
set_input_delay  {*}$test_clock -min 5000 $functional_inputs
set_output_delay {*}$test_clock -max 1000 $functional_outputs
set_output_delay {*}$test_clock -min 0    $functional_outputs

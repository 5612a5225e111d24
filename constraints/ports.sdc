# ============================================================================
# ports.sdc : port budgets by interface, functional and capture modes
# ============================================================================
# Budgets count from the mean clock arrival at the port registers, so the
# block's own insertion delay does not enter them. The mode file names the
# register port's clock in register_clock.

# ----------------------------------------------------------------------------
# Links on lclk
# ----------------------------------------------------------------------------
set link_clock   [at_mean_arrival lclk]
set link_inputs  [get_ports {lnk*_rx_flit* lnk*_rx_valid}]
set link_outputs [get_ports {lnk*_tx_flit* lnk*_tx_valid}]

set_input_delay  {*}$link_clock -max 400 $link_inputs
set_input_delay  {*}$link_clock -min 0   $link_inputs
set_output_delay {*}$link_clock -max 360 $link_outputs
set_output_delay {*}$link_clock -min 0   $link_outputs

# ----------------------------------------------------------------------------
# Quadrants on cclk
# ----------------------------------------------------------------------------
set quad_clock   [at_mean_arrival cclk]
set quad_inputs  [get_ports {qd*_req_ready qd*_rsp_flit* qd*_rsp_valid}]
set quad_outputs [get_ports {qd*_req_flit* qd*_req_valid qd*_rsp_ready*}]

set_input_delay  {*}$quad_clock -max 360 $quad_inputs
set_input_delay  {*}$quad_clock -min 0   $quad_inputs
set_output_delay {*}$quad_clock -max 320 $quad_outputs
set_output_delay {*}$quad_clock -min 0   $quad_outputs

# ----------------------------------------------------------------------------
# Register port on rclk, or on sclk in capture
# ----------------------------------------------------------------------------
set register_port_clock [at_mean_arrival $register_clock]
set register_inputs     [get_ports {reg_req reg_wr reg_addr* reg_wdata*}]
set register_outputs    [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$register_port_clock -max 5000 $register_inputs
set_input_delay  {*}$register_port_clock -min 0    $register_inputs
set_output_delay {*}$register_port_clock -max 5000 $register_outputs
set_output_delay {*}$register_port_clock -min 0    $register_outputs

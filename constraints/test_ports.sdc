# ============================================================================
# test_ports.sdc : scan pins on sclk
# ============================================================================
# The test controller changes its pins while sclk is low, at least 1 ns
# before the next rising edge, and samples scan_out at that edge.
# scan_in is timed to sclk only where the chains shift; func and capture
# bound it as an asynchronous input instead
set test_clock   [at_mean_arrival sclk]
set test_inputs  [get_ports {scan_en scan_mode}]
set test_outputs [get_ports scan_out*]
if {$scan_shifts} {
  set test_inputs [get_ports {scan_in* scan_en scan_mode}]
}

set_input_delay  {*}$test_clock -max 9000 $test_inputs
set_input_delay  {*}$test_clock -min 5000 $test_inputs
set_output_delay {*}$test_clock -max 1000 $test_outputs
set_output_delay {*}$test_clock -min 0    $test_outputs

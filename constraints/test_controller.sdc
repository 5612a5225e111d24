# ============================================================================
# test_controller.sdc : test pin budgets for the chip test controller
# ============================================================================
# The test controller's ports that face the block carry the block's pin
# names. sclk_at_block is sclk as it reaches the block's pin, so the chip
# sets its latency from the test controller's own clock.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name sclk_at_block -period 10000

set_clock_uncertainty -setup 200 [get_clocks sclk_at_block]
set_clock_uncertainty -hold  8   [get_clocks sclk_at_block]

# ----------------------------------------------------------------------------
# Pins that the test controller drives
# ----------------------------------------------------------------------------
# Every change lands while sclk is low, 5.5 to 9.0 ns after its rising edge
# at the block. The block's own window counts from its registers, which sclk
# reaches up to 0.29 ns after the pin, and the capture enables keep the same
# window although the block synchronizes them.
set driven_pins [get_ports {scan_mode occ_lclk_en occ_cclk_en scan_in*}]

set_output_delay -clock sclk_at_block -max 1000  $driven_pins
set_output_delay -clock sclk_at_block -min -5500 $driven_pins

# scan_en fans out to every scan flop through a tree that takes up to 0.88 ns
# at SS, which no mode of the block times, so it settles a nanosecond earlier
set_output_delay -clock sclk_at_block -max 2000  [get_ports scan_en]
set_output_delay -clock sclk_at_block -min -5500 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Scan outputs of the block
# ----------------------------------------------------------------------------
# scan_out changes 0.21 ns (FF) to 0.79 ns (SS) after the sclk rising edge
# at the block's pin in run so7, and is given 0.2 to 1.0 ns here
set_input_delay -clock sclk_at_block -max 1000 [get_ports scan_out*]
set_input_delay -clock sclk_at_block -min 200  [get_ports scan_out*]

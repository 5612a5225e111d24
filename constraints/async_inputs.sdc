# ============================================================================
# async_inputs.sdc : resets and capture enables without a clock
# ============================================================================

# ----------------------------------------------------------------------------
# Domain resets
# ----------------------------------------------------------------------------
# Each reset asserts at any time and is released through a synchronizer in
# its own domain, so it has no clock and only a bound to the first stage
set_max_delay 400 -ignore_clock_latency -from [get_ports {lrst_n crst_n rrst_n}]
set_false_path -hold -from [get_ports {lrst_n crst_n rrst_n}]

# ----------------------------------------------------------------------------
# Capture enables
# ----------------------------------------------------------------------------
# occ_lclk_en and occ_cclk_en are read only by the fast clock's synchronizer
# in their controller, and are held from one sclk cycle before a capture
# until it ends, so they are bounded like the resets and not timed to sclk
set_max_delay 400 -ignore_clock_latency -from [get_ports {occ_lclk_en occ_cclk_en}]
set_false_path -hold -from [get_ports {occ_lclk_en occ_cclk_en}]

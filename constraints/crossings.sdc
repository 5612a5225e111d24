# ============================================================================
# crossings.sdc : bounds between the asynchronous clocks
# ============================================================================
# The mode file names its slow clocks (rclk, sclk) in slow_clocks. Every path
# between two unrelated clocks ends in a synchronizer or is data that such a
# synchronizer qualifies. Each bound of 400 ps is one cclk period less the
# skew of both trees (800 - 2 x 80 = 640 ps), with room left for the
# synchronizer's setup, so that two successive Gray steps are never seen out
# of order. Hold is cut because the clocks have no phase relation.

# ----------------------------------------------------------------------------
# lclk and cclk
# ----------------------------------------------------------------------------
# Request, reorder and pass-through pointers and their data, and domain resets
set_max_delay 400 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks cclk]
set_max_delay 400 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks cclk] -to [get_clocks lclk]

# ----------------------------------------------------------------------------
# Slow clocks and the fast clocks
# ----------------------------------------------------------------------------
# Register handshakes and resets of reg_port, and the clock controllers'
# handover between their fast and sclk gates
set_max_delay 400 -ignore_clock_latency -from $slow_clocks -to [get_clocks {lclk cclk}]
set_max_delay 400 -ignore_clock_latency -from [get_clocks {lclk cclk}] -to $slow_clocks
set_false_path -hold -from $slow_clocks -to [get_clocks {lclk cclk}]
set_false_path -hold -from [get_clocks {lclk cclk}] -to $slow_clocks

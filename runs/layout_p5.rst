.. ============================================================================
.. layout_p5.rst : SRAM clock pins raised to their registers' arrival
.. ============================================================================

===================================================
Run p5: SRAM clock pins at their registers' arrival
===================================================

1 Run
=====

Run p4's placement was taken from the clock tree stage to GDS with 2
threads, in a folder of its own while the sign-off of p4 ran. The clock tree
stage now moves each SRAM clock buffer up the tree, a level at a time, while
its pin stays more than 10 ps after the mean arrival of its tree's registers
at SS. The buffers were raised by 56 levels in all, and every SRAM clock pin
ended within 10 ps of that mean:

.. code-block:: text

   g_link[3].u_rsp_return.u_ram.g_half[0].u_ram/wclk            cclk     6.6 ps after the registers' mean
   g_link[3].u_rsp_return.u_ram.g_half[0].u_ram/rclk            lclk    -3.2 ps after the registers' mean
   SRAM clock buffers raised by 56 levels in all

2 Results
=========

The figures of run p4 and this run are compared below. Setup is at SS in
func mode, hold at FF, and the trees' figures are from the clock report at
SS in func mode.

=============================  ============  ============
Figure                         p4            p5
=============================  ============  ============
Cells                          115,093       114,658
lclk setup WNS (ps)            25.1          31.0
cclk setup WNS (ps)            26.4          19.5
Hold WNS, func at FF (ps)      7.2           7.2
Hold WNS, shift at FF (ps)     -5.0          5.1
lclk insertion, skew (ps)      334.9, 60.0   342.3, 64.4
cclk insertion, skew (ps)      322.2, 42.9   303.4, 28.4
Router violations after ECO    0             0
=============================  ============  ============

Every hold check of the two modes is met at both corners. The latest lclk
sinks are now registers of the link receivers, and the earliest sinks of both
trees are SRAM clock pins.

3 Not checked
=============

The floorplan check run on the final DEF rather than the placed one found
scan_en nets of 25 to 30 loads, where the tree had been built with 24, since
setup repair took out tree buffers. The tree buffers are kept untouched from
run p6 on. It also found 48 port registers, those of lnk1_tx among them,
just beyond the span of their pins (1.5 um for lnk1_tx), moved by
legalization after the strip's regions were dropped. No sign-off ran on this layout.

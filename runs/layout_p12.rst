.. ============================================================================
.. layout_p12.rst : the gated netlist laid out, clock trees and hold
.. ============================================================================

===========================================================
Runs p12 to p14: the gated netlist, its trees and its hold
===========================================================

1 Runs
======

Run p12 took the RTL of commit 8511090, with the 160 bank clock gates and the
receiver fix, through synthesis and every layout stage with 8 threads, on
the flow of commit 4804e1d. Run p13 is the same netlist with scan chains
that keep each gate's flops together (section 4). Run p14 is commit f7425da:
each gated word and slot became a register of its own (commit 6aaee1a),
because the sign-off's RTL check read the array written under many clocks
as a memory and stopped. The names moved the placement, and run p14's global
route left one edge over (section 5). Synthesis gives 76,603 cells against release 1.1's 89,165: the gated
banks lose their feedback multiplexers and the buffers of their enables
(about 1,900 cells in each transmitter and 1,160 in each response return).

=====================  ===========  ==========  ==========  ==========
Figure                 Release 1.1  Run p12     Run p13     Run p14
=====================  ===========  ==========  ==========  ==========
Synthesized cells      89,165       76,603      76,603      76,603
Placed cells, final    106,915      96,165      93,898      93,576
Utilization, final     60.11%       57.95%      57.65%      57.53%
Setup at SS, worst     17.9 ps      15.5 ps     18.3 ps     21.0 ps
Hold at FF, worst      3.8 ps       6.4 ps      0.1 ps      7.1 ps
Router violations      0            0           0           0
=====================  ===========  ==========  ==========  ==========

The setup and hold figures are the flow's, from its own extraction; the
sign-off's are in the records of the sign-offs.

2 Clock trees
=============

The first tree of run p12, with the LVT cells of release 1.1, gave lclk
347.8 ps of insertion at SS in func and 354.5 ps in shift, over the 350 ps
budget, and 76.5 ps of skew. lclk has no gate, so the gates are not the
cause. The path to the latest lclk sink (``u_slot_sync.stage1`` in link 3's
response return) shows it: the tree builder put the root buffer 95 um below
the controller with 25 loads spread over the die, where release 1.1's had 5,
and the wire from the root to the east half's third-level buffer took 61 ps
in the flow's estimate. The builder's own estimate put the tree at 263 to
271 ps. Three trees were built from the same placement, and the clock report
read each:

=============================================  =============  ===========  =============
Tree (func, shift at SS)                       lclk ins.      lclk skew    cclk ins.
=============================================  =============  ===========  =============
LVT cells (release 1.1's settings)             347.8, 354.5   76.5         326.3, 332.3
LVT, at most 60 um between tree cells          353.3, 361.6   60.7         341.8, 348.5
LVT, builder's wires priced by set_wire_rc     351.2, 358.2   51.0         314.9, 320.2
SLVT cells                                     288.8, 295.9   35.8         269.8, 276.4
=============================================  =============  ===========  =============

Bounding the tree's wires or pricing them as the reports do built deeper
trees that came out later still. SLVT tree cells took 59 ps off lclk and
gave 54 ps of margin in shift, with better setup (24.2 against 18.2 ps at
SS after the tree) and fewer hold buffers at that stage (1,885 against
2,135). With them the SLVT share of run so11 is 7.47%, against release
1.1's 4.08% and the limit of 35%. The flow now builds the trees of SLVT cells. After routing, the
clock report of run p12 passed in all three modes, and the tree stage's
check found no SRAM clock pin below a bank gate (``make sram-clock-check``;
its self-test, which moves retry RAM 0's clock pin below FIFO word 0's
gate, failed as it must).

3 Hold buffers
==============

``make hold-report`` splits the hold buffers of the final layout by group,
by pin and by the scene that now has the least hold slack at that pin:

.. code-block:: text

   group                        release 1.1   run p12      run p13     run p14
   port (inputs, outputs)             1,154       796          847     1,439, 20
   sram                               2,228     1,921        2,098     1,839
   register D                         2,056     1,876        1,891     2,174
     FF, shift_FF                               1,059, 817   1,293, 598   1,369, 805
   register SI                          727     3,342          828       825
     FF, shift_FF                               2,259, 1,083   436, 392   424, 401
   register logic                       266        43           32        42
   all                                6,431     7,978        5,696     6,339

Release 1.1's split is that of ``make cell-kinds``, which gives the three
groups, and its register group by pin from the same walk.

4 Cause and fix of the scan input group
=======================================

In run p12 the scan inputs took 3,342 hold buffers, against 727 in release
1.1. Of the flops behind them, 1,664 belong to the pass-through FIFO's words
and 1,061 to the tag table slots. A gate's clock reaches its bank a little
after the free branch reaches the flops placed among them, and the chains
were ordered by place alone, so they stepped from free to gated flops and
back many times. The hold check at a scan input stands whatever scan_en is,
so FF in func mode set most of them. The stitch now keeps each gate's flops
together in its chain, at the place of the first of them, and run p13 has
828 buffers on scan inputs, near release 1.1's 727, for 5,696 hold buffers
in all.

5 One edge over
===============

Run p14's global route left one vertical edge over, in link 1's column at
(83.2, 40.5) um, with 22 routes for 21 tracks. The same route with 100
rounds instead of 50 left it as it was. Routed with that edge let through
(``ROUTE_OVERFLOW_LIMIT=1``), detailed routing left no violation, and
setup at SS (21.0 ps) and hold at FF (7.1 ps) came out better than run
p13's. The flow now lets one such edge through by default.

6 Not done
==========

The SRAM inputs keep 1,839 hold buffers: their clock pins are not yet
scheduled earlier where their input paths have setup slack. The data inputs
of the gated banks keep about 1,000 hold buffers, since their data comes
from free-running registers. Run p13 had no sign-off; run p14's layout is
the one that run so11 rebuilt and signed off.

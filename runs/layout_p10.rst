.. ============================================================================
.. layout_p10.rst : sclk insertion through the clock controllers
.. ============================================================================

=====================================================
Run p10: sclk through the clock controllers in shift
=====================================================

1 Run
=====

The RTL of commit 08bf324, at which the RTL is frozen, was synthesized and
taken through every stage by ``make gds`` with 4 threads, on the flow of
commit eb984d9. Synthesis gave the netlist of run p9, bit for bit, and the
placement stage gave run p9's placed DEF again. The run therefore differs
from p9 only from the clock tree stage on. Its global route left two edges
over, and it was routed with ``ROUTE_OVERFLOW_LIMIT=2`` (section 4).

In run p9, sclk reached the latest sinks of the lclk and cclk trees 445.9
and 429.0 ps after its pin at SS in shift mode, against 317.9 and 300.9 ps
for lclk and cclk in func mode. The 350 ps limit on insertion holds for
every clock through a controller in every mode, and the clock report did
not check sclk.

2 Cause
=======

The trees below the controllers' OR cells are the same in both modes, so
the whole difference lies between the pins and the OR outputs. The clock
path to the latest lclk sink of run p9, traced at SS, is given below by
step, in ps of late arrival.

==============================================  =============  =============
Step                                            func, lclk     shift, sclk
==============================================  =============  =============
Pin and wire to the root buffer                 7.5            9.7
Root buffer, BUFx16f                            25.0           24.1
Four tree buffers and their wires               none           108.3
Wire to the gate                                1.3            0.8
Gate and its wire to the OR                     12.6           28.8
OR2x6, pin A for lclk and B for sclk            26.4           28.9
At the OR output                                72.8           200.6
==============================================  =============  =============

The tree builder balances every branch behind a gate against the rest of
its clock. For sclk that branch is the rclk select with the rclk tree
behind it, and the rest is the controllers' two sclk gates and four
synchronizer flops, which the builder took as sinks. It placed the root
buffer 8.6 um west of the pin beside the rclk select, hung the select one
level down, and strung four buffers (BUFx4, BUFx6f, BUFx4, BUFx4) ahead of
the leaf that drives both sclk gates. Those buffers account for 108 ps of
the 128 ps. The sclk gate, an RVT ICGx2 beside the fast gate that repair
had made an SLVT ICGx5p33DC, adds 16 ps, and the OR's B pin 2.5 ps more.
The pin itself stands 0.8 um east of the cclk pin and costs about 2 ps.

.. code-block:: text

     1    4.2   25.9    8.6    8.6 ^ sclk (in)
     2    1.9    9.2   24.1   33.8 ^ clkbuf_0_sclk/Y (BUFx16f_ASAP7_75t_L)
     1    1.3   13.0   26.1   60.1 ^ clkbuf_1_0_0_sclk/Y (BUFx4_ASAP7_75t_L)
     1    0.7    7.1   17.0   77.4 ^ clkbuf_2_0_0_sclk/Y (BUFx6f_ASAP7_75t_L)
     1    2.1   15.2   26.8  104.3 ^ clkbuf_3_0__f_sclk/Y (BUFx4_ASAP7_75t_L)
     6    7.2   30.0   37.4  142.1 ^ clkbuf_leaf_1_sclk/Y (BUFx4_ASAP7_75t_L)
     1    1.1   13.8   28.7  171.6 ^ u_lclk_ctrl.u_slow_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)
     1   14.8   33.1   29.0  200.6 ^ u_lclk_ctrl.u_out.u_or/Y (OR2x6_ASAP7_75t_SL)

The rclk tree's padding follows from the late fast trees. Its delay
buffers bring its mean shift arrival to within 10 ps of theirs, so run p9
needed 10 of them, and rclk's own insertion in func mode came to 376.1 ps.

3 Fix
=====

Once the trees are built, every sink of sclk (both sclk gates, the four
synchronizer flops and the rclk select) is hung on the sclk root buffer,
the buffers left without a load are removed, and the root buffer moves to
just below the controllers, under the sclk pin. Each sclk gate then takes
the cell of the fast gate beside it. Both legs through a controller
hold the same cells, and differ only by the root buffer's load, the OR pin
and a few um of wire. The rclk padding needs no change of its own, and
came to 6 buffers.

The clock report now holds the 350 ps and 80 ps limits on the lclk and
cclk trees for whichever clock passes the controller, sclk in shift, and
lists rclk without a limit. On run p9's tree stage it fails as it should:

.. code-block:: text

   FAIL cclk tree on sclk at SS: insertion 428.9 ps over 350
   FAIL lclk tree on sclk at SS: insertion 445.9 ps over 350

Its self-test has a third damage, twelve buffers ahead of the lclk
controller's sclk gate, which only shift mode sees:

.. code-block:: text

   clock report: a design damaged for insertion in func mode fails on insertion, as it must
   clock report: a design damaged for skew in func mode fails on skew, as it must
   clock report: a design damaged for sclk_leg in shift mode fails on insertion, as it must
   clock report self-test passed

3.1 Trials
----------

The fix was first tried with sclk moved between the lclk and cclk pins,
over the seam of the two controllers. That gave a new placement, on which
the raising of the SRAM clock buffers a level at a time overshot, and a
give-back of such a level was tried as well. Each trial is judged on its
tree stage, at SS.

=====================================  ============  ============  ============  ========  ==============
Trial                                  Shift         Func          Func skew     Cells     Global route
                                       insertion     insertion     lclk, cclk              overflow
                                       lclk, cclk    lclk, cclk
=====================================  ============  ============  ============  ========  ==============
p9                                     445.9, 428.9  317.9, 300.9  49.3, 26.4    98,443    0
A: sclk between lclk and cclk          314.5, 313.6  306.1, 305.9  47.0, 75.3    98,244    not run
A2: as A, with the SRAM give-back      305.8, 298.4  297.5, 290.7  25.8, 37.1    98,244    10
B: pin of p9, with the give-back       321.2, 299.5  313.6, 292.9  31.9, 18.7    99,466    not run
C: pin of p9, no give-back (p10)       325.5, 306.1  317.9, 299.5  49.4, 25.2    98,441    2
=====================================  ============  ============  ============  ========  ==============

Trial A2 stopped at the route stage's gate with ten edges over at link 2's
receiver beside the crossbar. The pin's place had cost only about 2 ps, so
the pin was left where it stood, and the placement is again p9's. There the
give-back narrowed both trees (trial B), but hold repair then put 277 more
buffers before the SRAM inputs and setup repair restructured more logic,
1,023 cells more than p9's tree stage in all, so it was dropped again.

4 Results
=========

The clock report on the final layout gives the figures below, in ps, with
the placement's estimate of the parasitics as in run p9. Capture mode gives
the func figures on the lclk and cclk trees and the shift figures on rclk.

=====  ============  ======  =========  =========  ========  ========
Tree   Clock,        Corner  Insertion  Insertion  Skew      Skew
       mode                  p9         p10        p9        p10
=====  ============  ======  =========  =========  ========  ========
lclk   lclk, func    SS      317.9      317.9      49.3      49.4
lclk   lclk, func    FF      193.8      193.8      33.9      33.9
cclk   cclk, func    SS      300.9      299.5      26.5      25.2
cclk   cclk, func    FF      184.1      184.1      24.2      24.1
lclk   sclk, shift   SS      445.9      325.5      49.3      49.4
lclk   sclk, shift   FF      263.3      198.6      33.9      33.9
cclk   sclk, shift   SS      429.0      306.1      26.5      25.2
cclk   sclk, shift   FF      253.8      188.0      24.2      24.1
rclk   rclk, func    SS      376.1      272.0      1.3       1.3
rclk   rclk, func    FF      220.6      160.2      1.4       1.4
rclk   sclk, shift   SS      391.8      279.0      1.3       1.3
rclk   sclk, shift   FF      228.9      164.5      1.4       1.4
=====  ============  ======  =========  =========  ========  ========

Every func figure equals or betters run p9's, but for lclk's skew at SS,
which reads 0.1 ps more after the changed repairs. Shift insertion now lies
7.6 ps (lclk) and 6.6 ps (cclk) over func at SS.
The sclk leg to the OR output takes 80.2 ps against lclk's 72.8 ps. The
root buffer drives seven pins and the 8 um branch to the rclk select, which
costs 3.6 ps, and the sclk gate's own wire, the OR's B pin and the pin's
ramp cost the rest:

.. code-block:: text

     1    3.4   23.1    7.2    7.2 ^ sclk (in)
     7   16.5   21.8   29.4   36.6 ^ clkbuf_0_sclk/Y (BUFx16f_ASAP7_75t_L)
     1    1.2    7.6   16.2   52.8 ^ u_lclk_ctrl.u_slow_gate.u_icg/GCLK (ICGx5p33DC_ASAP7_75t_SL)
     1   14.8   33.1   27.4   80.2 ^ u_lclk_ctrl.u_out.u_or/Y (OR2x6_ASAP7_75t_SL)

The stage reports give the following for the whole layout. Setup is the
worst at SS in func mode, hold the worst over func and shift at FF, and
shift hold the worst in shift mode at each corner, all from the flow's own
estimate of the parasitics.

======================================  ============  ============
Figure                                  p9            p10
======================================  ============  ============
Setup WNS, TNS                          14.7, 0       17.7, 0
Hold WNS, TNS                           4.9, 0        6.8, 0
Shift hold at SS, FF                    21.3, 4.9     21.3, 6.8
Cells at the tree stage                 98,443        98,441
Cells at the final stage                103,020       102,729
rclk delay buffers                      10            6
sclk buffers beyond the root            5             0
Global route overflow                   0             2
Router DRC and antenna violations       0 and 0       0 and 0
Utilization                             58.59%        58.59%
SLVT share                              4.02%         5.02%
======================================  ============  ============

The route stage's global route left one edge over on M2 and one on M4, both
at x = 174.4 um beside link 2's receiver and the crossbar, the spot where
run p9's first passes also overflowed. The placement is p9's, so the tree
stage's new repairs alone moved them:

.. code-block:: text

   Total          6044960       1729235           28.61%             2 /  0 /  2
   [INFO GRT-9011] Tightest area (175.6, 53.6) (177.8, 55.9) um: 120% of what detailed routing can fill; 1.9% of the die is above 100%.

Detailed routing then left one short on M6, at (174.8, 104.3) in the same
column, which the ECO stage's reroute of the violating nets cleared.

5 Cells added by the layout
===========================

``make cell-kinds`` breaks down the cells of the final layout that
synthesis did not give, against the floorplan's netlist. A hold buffer is
at a port input when only buffers stand between it and an input pin, and at
an SRAM input when every load past the buffers after it is a macro pin. The
kinds of both runs are given below.

=========================================  ========  ========
Kind                                       p9        p10
=========================================  ========  ========
Hold buffers at port inputs                1,403     1,418
Hold buffers at SRAM inputs                1,862     1,847
Hold buffers at register inputs            2,783     2,473
Other timing repair buffers                6,052     6,083
Port buffers                               2,155     2,155
Restructured logic                         1,381     1,356
Clock tree cells                           1,094     1,085
Scan enable tree and scan port buffers     987       987
Ties                                       1,060     1,060
Added in all                               18,777    18,464
Synthesized cells removed by repair        1,579     1,557
Final cells                                103,020   102,729
Taps and end caps, outside the count       8,011     8,011
=========================================  ========  ========

Hold buffers at the port inputs and SRAM inputs make up 3,265 of the
18,464 added cells, and the port buffers, which hold repair made delay
cells (HB1xp67) almost to a cell, 2,155 more. A cell of no kind fails the
breakdown. Given a floorplan DEF cut to its first 2,000 components, it
failed as it should:

.. code-block:: text

   FAIL 82337 added cells of no kind

6 Own checks
============

``make own-checks`` passed all six checks on the final layout:

.. code-block:: text

   occ-check              PASS  PASS
   reset-check            PASS  PASS
   scan-shift             PASS  PASS
   vt-share               PASS  PASS SLVT share 5.02%, limit 35%
   floorplan-check-final  PASS  11 passed, 0 failed
   clock-report           PASS  PASS
   6 passed, 0 failed

The 48 chains shift their patterns through, the longest 439 flops.

7 Not checked
=============

The sign-off command was not run on this layout. Its own extraction and
timing in the three modes at SS, TT and FF, and its clock checks (a built
tree on every clock, clock pin slew, port registers near the mean arrival)
are therefore unchecked, on sclk's one-buffer tree as on the rest. The
clock figures above come from the placement's estimate of the parasitics.
The global route's two edges over miss the target of none, and the spot at
link 2's receiver that they share with run p9's first passes has no fix of
its own yet.

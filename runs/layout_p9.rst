.. ============================================================================
.. layout_p9.rst : frozen RTL to GDS with the drop fixes
.. ============================================================================

=========================================================
Run p9: the frozen RTL to GDS, with the grid for the drop
=========================================================

1 Run
=====

The RTL of commit 08bf324, at which the RTL is frozen, was synthesized and
taken through every stage by ``make gds`` with 8 threads, on the flow of
commit fe97bea. That flow holds the fixes of run p8 and three more, each
judged on trials that this record gives: bumps centred between two straps of
their net, M7 straps at half the pitch with wider macro M5 straps, and a
placement and M2 reserve that leave the route stage's global route with no
overflow.

A first pass, on the flow of commit 11c0b15 with 6 threads, stopped at the
route stage's own gate with 7 single tracks over. A second, with the fixes
of run p8 and the new grid, stopped there with 6.

2 Global route overflow
=======================

2.1 Cause
---------

Both stopped passes had their overflow in one place, on M2 and M4 where
link 2's receiver meets the crossbar's request queues of quadrants 2 and 3,
just east of the central column and at the top of the south strip:

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:20 usage:21 congestion:1
     bbox = (159.0300, 21.6600) - (159.6000, 22.2300) on Layer -
   [INFO GRT-9011] Tightest area (176.7, 69.5) (179.0, 71.8) um: 122% of what detailed routing can fill; 1.9% of the die is above 100%.

Run p8, whose netlist differs only by the register port's request flops,
routed with no overflow there. The spots are single tracks at places where
the global route reaches 120 to 122% of what detailed routing can fill, and
which of them overflow moves with the placement. The placer swelled cells
until a spot's demand came to its capacity, so the tightest spots kept no
margin, and the M2 reserve of 0.30 kept five of a gcell's fifteen tracks
(33.5% of the layer in the route's own table).

2.2 Trials
----------

Each trial ran the route stage's global route, with its corners, modes and
layers, on a tree database of the second pass (T) or on one placed afresh
from its scan-stitched database (P), in a session of its own with 2 or 4
threads.

=====  ==============================================  ========
Trial  Change                                          Overflow
=====  ==============================================  ========
T0     none (M2 0.30, M4 0.15)                         6
T1     M2 0.25                                         1
T2     M4 0.10                                         4
T3     M2 0.25, M4 0.10                                1
P1     placer aims at 90% of routing capacity          3
P2     placer seed 2, as a measure of the draw         2
P1     placer at 90%, and M2 0.25                      0
P2     placer seed 2, and M2 0.25                      2
=====  ==============================================  ========

Either change alone left 1 to 3 tracks over, and a new draw of the placer
moved the count by as much. Together they left none, so both went into the
flow: ``place_routing_aim`` of 0.9 for the placer's cell swelling, and an
M2 reserve of 0.25, four tracks of fifteen. Run p9 then gave 0 at the
route stage's gate and 1 at the placement stage's own congestion route,
which has no gate.

3 Drop
======

The drop check fails on the request RAMs. Its figures are below, all from
the sign-off command's drop check with the workload's power, on layouts
routed to GDS.

=====================================  =========  =====  =====
Grid and feed points                   Layout     VDD    VSS
=====================================  =========  =====  =====
core M5 straps only at the macros      p4         3.29%  2.94%
macros' own M5 straps                  p7         2.58%  2.11%
as p7, each bump over two straps       p8         2.09%  2.12%
as p8, M7 at 5.4 um, wider macro M5    p9         1.56%  1.36%
=====================================  =========  =====  =====

Two causes were read from these runs and the grid:

- A VDD bump was centred on one VDD strap, while a VSS bump, half a bump
  pitch away, fell between two VSS straps. The feed points therefore gave
  VSS twice the M9 straps of VDD. Each bump is now centred between two
  straps of its net, so its 16 um pad covers both.
- A request RAM is 8.36 um wide, and the M7 straps, a pair every 10.8 um,
  left some RAMs with no M7 strap of a net above them. Their current then
  ran sideways on M6, 0.288 um wide, to the next. M7 straps now stand every
  5.4 um, and the macros' own M5 straps are 0.216 um wide in place of 0.12.

With both fixes the drop of run p9 is 1.56% on VDD, at a macro clock buffer
beside link 3's request RAMs, and 1.36% on VSS, at one of link 1's request
RAM (run so5).

4 Results
=========

The stage reports give the following. Setup is the design's worst at SS,
hold the worst over func and shift at FF, both from the flow's own
estimate of the parasitics.

==============  ========  =========  =========  ========  =====  ===========
Stage           Cells     Setup      Hold       Overflow  DRC    Utilization
                          (ps)       (ps)
==============  ========  =========  =========  ========  =====  ===========
1_floorplan     85,822    -26.0      ideal      n/a       n/a    51.99%
5_place         95,745    -17.9      ideal      1         n/a    57.14%
6_cts           98,443    21.8       5.1        n/a       n/a    57.93%
7_route         100,915   14.7       4.0        0         0      58.30%
8_eco           103,020   14.7       6.8        n/a       0      58.59%
10_final        103,020   14.7       4.9        n/a       0      58.59%
==============  ========  =========  =========  ========  =====  ===========

The die is 267.8 x 169.0 um with 12,826 um2 of cells and 9,738 um2 of
macros at the floorplan. Antenna violations are 0, and no stage reports a
pin over its slew or capacitance limit. With the M7 straps at half the
pitch, the route stage's global route used 25.6% of M7 and 28.6% of all
layers, and its tightest spot came to 127% of what detailed routing can
fill:

.. code-block:: text

   Total          6045672       1728629           28.59%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (175.6, 90.1) (177.8, 92.3) um: 127% of what detailed routing can fill; 2.0% of the die is above 100%.

Detailed routing left no violation, and neither did the ECO stage's route of
its hold buffers.

5 Own checks
============

The project's own checks all pass on the final layout. The clock report
gives the following in func mode, in ps, the same in capture mode.

=====  =========  ====  =========  ====
Tree   Insertion  Skew  Insertion  Skew
       at SS      SS    at FF      FF
=====  =========  ====  =========  ====
lclk   317.9      49.3  193.8      33.9
cclk   300.9      26.5  184.1      24.2
rclk   376.1      1.3   220.6      1.4
=====  =========  ====  =========  ====

In shift mode sclk reaches the fast trees 445.9 ps (lclk) and 429.0 ps
(cclk) after its pin at SS. The 48 chains hold 7,459 lclk flops, 12,852
cclk flops and 160 rclk flops, the longest 439 flops, and each shifts its
pattern through. The SLVT share is 4.02%. The clock controller simulation,
the four-state reset check and the floorplan and scan rules on the final
DEF pass as well.

6 Sign-off
==========

The whole sign-off command ran on this layout with 8 cores and
``--record`` (run so5, 2 hours 8 minutes, most of it in the timing audit of
the three modes). Its last lines:

.. code-block:: text

   FAIL  ir           2 of 4 items passed, 3231 s
           fail pending/drop/VDD: nothing fails under the pending row truckee:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row truckee:ir:drop/VSS: remove the row
   PASS  mutants      2 of 2 items passed, 3246 s
   PASS  exceptions   3 of 3 items passed, 7462 s
   PASS  clocks       27 of 27 items passed, 7464 s
   PASS  constrained  26 of 26 items passed, 7466 s
   PASS  sdc          35 of 35 items passed, 7471 s
   PASS  routing      5 of 5 items passed, 7686 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_rsp_flits_per_kcycle: 780 (at least 950) [open: ...]
   SIGNOFF FAIL truckee (not signed off): 26 passed; failed: ir; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that judges the design passed: lock, size, structure, design,
equiv, grid, crossings, bench, rtl, coverage, placement, gatesim, lvs,
macros, parasitics, electrical, slack, corners, power, drc, mutants,
exceptions, clocks, constrained, sdc and routing. The drop itself passed on
both rails. The ir check failed only because the pending list still held
the two drop rows of run p8, and the command fails a row under which
nothing fails. The rows were removed after the run, and the drop check
alone, run again on the same layout with the new list (run so5b), passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1604 s
   figures: ir_drop_pct=1.556 ir_drop_mv=10.895

The throughput goal is the one item left open, as listed. The run wrote its
figures to ``runs/signoff.csv``, against which the record check compares
later runs. Setup and hold slack in ps are below, from the command's own
extraction.

=======  ======  ======  =====
Mode     Corner  Setup   Hold
=======  ======  ======  =====
func     SS      18.7    21.3
func     TT      147.8   12.9
func     FF      213.2   7.1
shift    SS      216.1   21.3
shift    TT      280.0   12.9
shift    FF      314.8   7.1
capture  SS      18.7    21.3
capture  TT      147.8   12.9
capture  FF      213.2   7.1
=======  ======  ======  =====

Shift hold was first entered here as 67.7, 41.5 and 28.7 ps, the slack of
the first path in the report rather than the worst. The figures above are
the worst, as the command's figures line gives them.

The worst setup path in func and capture mode is the 400 ps bound on the
pass-through FIFO's words from cclk into lclk. The DRC deck ran on 92 of
the die's 459 windows and found 121,220 markers, all in 13 rules that stock
blocks also break. The workload's power is 221.4 mW at TT. Mutants were
caught at 93.3% over all modules and 80.0% in control logic, with
survivors 17, 93, 103, 107 and 110 (README, section 2).

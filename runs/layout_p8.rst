.. ============================================================================
.. layout_p8.rst : RTL at the head of main to GDS with no route overflow
.. ============================================================================

============================================================
Run p8: the head of main to GDS, routed with no overflow
============================================================

1 Run
=====

The RTL of commit 935e756 was synthesized and taken through every stage by
``make gds`` with 8 threads, on the flow of commit e4ac4bd. A first pass
with the flow of main stopped at the route stage's own gate on global route
overflow, as runs p6 and p7 had, and its databases served the trials of
section 2. The run was then repeated from the floorplan with the four fixes
of the table below, and reached GDS with the overflow limit left at 0.

========================================  ====================================
Fix                                       Gain
========================================  ====================================
No global route reserve on M6, one track  no overflow at the route stage's
of nine on M7                             gate
Port registers legalized in their strip   strip rule passes on the final
regions and fixed there                   layout
Ties of unchained flops kept whole        scan enable rule passes
Slew, capacitance and fanout violations   every stage report shows them
counted in the stage reports
========================================  ====================================

2 Global route overflow
=======================

2.1 Cause
---------

The first pass's global route left one edge over on M6, inside the east
edge of link 1's lower request RAM. Run p7 had its one edge over the RAM
above it, at the same edge:

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:8 usage:9 congestion:1
     bbox = (92.3400, 60.4200) - (92.9100, 60.9900) on Layer -

Over the macros only M5 to M7 are free, so the inner links' stacks, 124 um
tall, are crossed horizontally on M6 alone. The layout and the congestion
picture show why that matters here. Link 1's transmitter is split by its
stack (2,825 cells west of it, 3,970 in the central column), and the logic
under the inner retry RAMs talks to the crossbar across it. The route
guides show 1,114 M6 crossings at the middle of each inner stack, against
338 and 257 at the outer ones, and between 41 and 88 um they take up
nearly every gcell row of the stack to its capacity.

The router takes each layer's reserve in whole tracks of a gcell edge,
rounded down. A gcell is 0.57 um, which holds nine M6 or M7 tracks, so the
reserve of 0.05 on M6 took one track in nine and 0.15 on M7 took two. The
route's own resource table gives the layers' loss:

======  ========  ==============  ==============
Layer   Reserve   Resources lost  Tracks lost in
        set                       a full gcell
======  ========  ==============  ==============
M6      0.05      12.2%           1 of 9
M6      0.10      12.2%           1 of 9
M7      0.15      22.5%           2 of 9
M7      0.10      12.0%           1 of 9
======  ========  ==============  ==============

The change of M6 from 0.10 to 0.05 in run p3 therefore gave no track
back. The reserve is there for pin access and vias, and over the stacks M6
carries neither, so the crossing lost a ninth of its capacity for nothing.

2.2 Trials
----------

Each trial ran the route stage's global route on a 6_cts database in a
session of its own, with the stage's corners, modes and layers. The first
six used the first pass's database and the last three that of run p7.
Rounds are the router's rounds of overflow removal.

=====  ================================  =======  ========  ======
Trial  Change                            Threads  Overflow  Rounds
=====  ================================  =======  ========  ======
1      none (M6 0.05, M7 0.15)           8        1         23
2      no timing weight on nets          8        4         16
3      100 rounds allowed                8        1         23
4      M6 0.10                           4        1         23
5      M6 0                              2, 4, 8  0         17
6      M6 0, M7 0.10                     4        0         9
7      none, on run p7                   2        1         14
8      M6 0, on run p7                   2, 8     0         6
9      M6 0, M7 0.10, on run p7          2        0         6
=====  ================================  =======  ========  ======

More rounds and routing without timing changed nothing or made it worse.
The thread count changed no result. M6 without a reserve routed both
databases with no overflow, and with one track less kept on M7 (trial 6)
the route needed half the rounds, since the nets that change rows over the
stacks do so on M5 and M7.

2.3 Fix
-------

The global route now keeps no reserve on M6 and 0.10 on M7. The placement
stage's congestion route and the pictures use the same settings. In run p8
the route stage's global route ended with no overflow after 12 rounds, at
27.6% use, and the placement stage's congestion route also gave 0:

.. code-block:: text

   Total          6174680       1704141           27.60%             0 /  0 /  0

Detailed routing left 6 violations, which the ECO stage routed afresh to 0.

3 Port registers and scan enable
================================

The floorplan places each south port's register in a strip region over its
pins, and the placement stage dropped those regions before its own
legalization. The check of the floorplan and scan rules, run on each
stage's DEF of the first pass, found every port register in the strip after
global placement and 34 outside it after the placement stage, all of them
PLACED and so free to move. The transmit groups' regions are 62% full and
lie between the receive and quadrant groups, and legalization pushed their
outer registers 1 to 2 um sideways. Run p6 had 45 outside after placement and
78 on its final layout, and run p7 33 at both.

The placement stage now legalizes every cell with the regions still in
force, then sets the 2,205 strip members FIRM before it drops the regions.
The strip and scan enable rules pass on the DEF of every stage of run p8
from placement on.

The 140 scan enable nets over 24 loads of run p6 do not recur, since the
tree is kept as built. The check found another fault instead, in the first
pass (29 flops) and in runs p6 and p7 (30): flops outside the chains read as
chained flops without scan_en. Repair had given their scan inputs a tie of
their own, away from the tie shared with the scan enable. The stitching now
keeps each such tie and its net whole, and the scan enable rule passes.

4 Results
=========

The stage reports give the following. Setup is the worst of lclk and cclk
at SS in func mode, and hold the worst over func and shift at FF.

==============  ========  ==========  =========  ========  =====  ===========
Stage           Cells     lclk, cclk  Hold       Overflow  DRC    Utilization
                          setup (ps)  (ps)
==============  ========  ==========  =========  ========  =====  ===========
1_floorplan     85,565    n/a         n/a        n/a       n/a    52.00%
5_place         95,177    5.6, 10.5   ideal      0         n/a    57.14%
6_cts           98,130    28.3, 23.6  5.2        n/a       n/a    57.90%
7_route         100,065   42.1, 57.2  6.1        0         6      58.33%
8_eco           102,098   42.1, 44.4  6.7        n/a       0      58.61%
10_final        102,098   42.1, 44.4  4.4        n/a       0      58.61%
==============  ========  ==========  =========  ========  =====  ===========

A second ``make gds`` from the placement stage on gave the same DEF and
netlist, bit for bit. The die is 267.8 x 169.0 um, and the sign-off
configuration now holds its bump feed points, since those committed before
belonged to an older, wider die. Antenna violations are 0 and the SLVT share
is 5.48%.

Every stage from the tree on reports no pin over its slew or capacitance
limit at SS or FF. No limit of fanout is set by Liberty or the SDC, so that
count is 0 by default. On the tree stage's database, with the limits cut to
60 ps, 2 fF and 4 loads, the same counts gave 163,003, 46,566 and 10,476
pins.

The 48 chains hold 7,447 lclk flops in 17, 12,844 cclk flops in 30 and 158
rclk flops in 1, the longest 439 flops. The clock report gives the following
for func mode in ps.

=====  =========  ====  =========  ====
Tree   Insertion  Skew  Insertion  Skew
       at SS      SS    at FF      FF
=====  =========  ====  =========  ====
lclk   322.0      77.8  196.6      53.3
cclk   309.3      34.7  189.0      27.8
rclk   374.5      0.8   219.0      1.2
=====  =========  ====  =========  ====

The lclk skew is within 2.2 ps of its limit. Its earliest sink is the read
clock of link 2's upper reorder RAM, 22.9 ps before the registers' mean,
where the tree stage raised its clock buffer by a whole level.

The project's own checks all pass on the final layout:

.. code-block:: text

   occ-check              PASS  PASS
   reset-check            PASS  PASS
   scan-shift             PASS  PASS
   vt-share               PASS  PASS SLVT share 5.48%, limit 35%
   floorplan-check-final  PASS  11 passed, 0 failed
   clock-report           PASS  PASS
   6 passed, 0 failed

The table compares run p8 with the runs whose faults it was to mend.

===============================  ==================  ===============
Figure                           Before (run)        Run p8
===============================  ==================  ===============
Global route overflow            8 (p6), 1 (p7)      0
Port registers outside strip     78 (p6), 33 (p7)    0
Scan enable nets over 24 loads   140 (p6), 0 (p7)    0
Unchained flops read as chained  30 (p7)             0
Flow's limit violations          not reported        0
Placed cells                     104,104 (p6)        102,098
Router DRC, antenna              0, 0 (p6)           0, 0
===============================  ==================  ===============

5 Sign-off slack and electrical checks
======================================

The sign-off command's slack and electrical checks alone (run so4, with its
own extraction, in func, shift and capture at SS, TT and FF) gave the
following:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 3024 s
           fail pending/slew/*: nothing fails under the pending row truckee:electrical:slew/*: remove the row
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        54 of 54 items passed, 3032 s
   figures: period_ns=0.8888 setup_slack_ns=0.030932 hold_slack_ns=0.006889

No pin is over its slew or capacitance limit in any mode or corner. The
worst slew is 274 ps at SS, at the input of a hold buffer, against 320 ps,
and the worst load 11.7 fF against 23.04 fF. The one failure asks for the
pending row of the slew misses to go, and the row is removed with this run.
Setup and hold are met in all three modes at every corner, as the table
gives in ps.

=======  ======  ======  =====
Mode     Corner  Setup   Hold
=======  ======  ======  =====
func     SS      30.9    21.8
func     FF      217.4   6.9
shift    SS      224.0   21.8
shift    FF      318.0   6.9
capture  SS      30.9    21.8
capture  FF      217.4   6.9
=======  ======  ======  =====

The flow read hold at 4.4 ps in shift at FF, 2.5 ps under the sign-off's.

6 Cell count
============

Placed cells are 2% over the specification's ceiling of 100,000. The table
gives what each stage adds.

============  ========  ============================================
Stage         Added     Main share
============  ========  ============================================
placement     9,612     5,663 buffers of timing-driven placement,
                        2,156 port buffers, 987 scan cells
clock tree    2,953     1,833 hold buffers, 810 clock buffers
route         1,935     1,919 hold buffers
ECO           2,033     2,030 hold buffers
============  ========  ============================================

Of the 5,782 hold buffers, 1,974 lead to the port registers of the link
receive and quadrant response inputs, and 2,159 to SRAM pins, 2,007 of them
at write data and 1,365 of those added in the ECO. The port budgets count
from the mean clock arrival of all the clock's registers, with a minimum
input delay of 0, and the strip lies at the far end of the trees from the
clock pins on the north edge. The SRAMs ask 50 ps of data hold at every
corner. Sign-off times both in the same way, so neither is a margin beyond
its need, and the hold margin of 5 ps was left as it is. The SRAM clocks
that the tree stage raised past the registers' mean help their write hold.
None of 60 hold chains drawn at random from the ECO's database starts at an
SRAM, so no SRAM clocked early costs hold on its read data.

The placement's own buffers are not spare either. A trial with timing-driven
placement kept from buffering saved 5,320 cells at global placement, but left
setup at -881 ps there and at -376 ps after the placement stage's repair.
The tree stage's repair then brought it to +14.1 ps with 97,417 cells, 713
fewer than run p8 at that stage but with 9.5 ps less setup slack, so the
later repairs put most of those buffers back.

7 Not done or not checked
=========================

- The cell count stays over the ceiling. Clocking the port registers no
  later than the mean of their trees would spare most of their hold
  buffers, and was not tried. Clocking the SRAMs' write clocks earlier
  would spare write data hold buffers, and write setup at SS has at least
  140 ps to spare, but the SRAM pins count in the trees' skew, and lclk's is
  77.8 ps of its 80.
- Only the sign-off command's slack and electrical checks ran on this
  layout. The drop, DRC, LVS and the rest were left to the whole sign-off.
- The figures that describe the faults in sections 2 and 3 come from the
  first pass, and the rest from run p8.

.. ============================================================================
.. signoff_so9.rst : whole sign-off of the receiver's timeout fix
.. ============================================================================

==========================================================
Run so9: the receiver's timeout fix to GDS and sign-off
==========================================================

1 Cause and fix
===============

Link unit case 13 was written after release 1.0 to make the misframed
header of review row R29 on purpose in the cycle simulator. A two-flit data
header is cut to one flit on an idle link, and its data flit reads as a
9-flit header. The case failed at wire delays of 30 and 70 cycles:

.. code-block:: text

   ERROR 45015: case 13: end 1 sent 4 retry requests, one expected

The failure is decided in the cycle in which the flit right behind the
failed packet is framed, so that flit was still framed by its LNG and
opened a false 9-flit packet. The wire then idled past RX_TIMEOUT while the
retry request travelled, the receiver closed the false packet with fillers
and absorbed the next 8 flits, which were the next three replays, and only
the fourth retry request ended the error abort. No flit or token was lost.
Commit ece1604 keeps the idle timeout off while the receiver frames each
flit alone after a failure, since no packet is open then. Case 13 passes at
all four wire delays, and ``make unit-link-selftest`` shows it failing on
copies of the receiver before each of the two framing fixes.

The top-level bench's 30 runs passed in the cycle simulator and in the
four-state simulator with the figures of release 1.0 (832, 14,207 ps, 545
and 522 in ``make bench``), and ``make bench-selftest`` and ``make unit``
passed.

2 Run
=====

Commit 0294d42, which holds the fix and the self-test, was checked out
afresh beside the folder that holds the locked limits, with ``build/`` a
link to an empty folder. ``make gds`` laid it out at 8 threads, and ``make
signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--record FLOW_THREADS=8`` then ran the
whole sign-off and the own checks on that layout. The run wrote its figures
to ``runs/signoff.csv``.

The layout took 19 minutes. Synthesis gave 89,165 cells, 27 fewer than
release 1.0, and a different mapping of the response switch, so the
floorplan's estimate of cclk setup started lower (-115.5 ps against -5.2,
from the switch's busy flags to its offer registers). Placement and the
clock tree recovered it. The stage reports give the following. Setup is the
worst at SS and hold the worst over func and shift at FF, both from the
flow's own estimate of the parasitics, and utilization is that of the
frozen core.

==============  ========  =========  =========  ========  =====  ===========
Stage           Cells     Setup      Hold       Overflow  DRC    Utilization
                          (ps)       (ps)
==============  ========  =========  =========  ========  =====  ===========
1_floorplan     89,165    -115.5     ideal      n/a       n/a    53.25%
5_place         99,196    -26.3      ideal      0         n/a    58.52%
6_cts           103,306   23.4       5.3        n/a       n/a    59.49%
7_route         104,763   28.0       5.6        0         0      59.74%
8_eco           106,737   25.7       7.0        n/a       0      60.02%
10_final        106,737   25.7       5.1        n/a       0      60.02%
==============  ========  =========  =========  ========  =====  ===========

The router left no violation and no antenna violation.

3 Sign-off
==========

The command ends SIGNOFF FAIL: 26 checks passed, the goal row is open as
before, and the gate simulation failed one of its 24 items.

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 3251 s
           fail final/test=reset_core: fails from seed1, ones: BENCH FAIL: 1 errors in reset_core, after: 5642909 ERROR traffic did not drain in 20000 cycles, 0 expectations open
   OPEN  goals        3 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_rsp_flits_per_kcycle=833 bench_pass_latency_ps=14207 bench_read16_flits_per_kcycle=542 bench_write64_flits_per_kcycle=529 synth_cells=89165 die_area_um2=45270 core_area_um2=43402 cell_area_um2=16314 wire_length_um=1.0025e+06 power_mw=223.94 period_ns=0.8888 setup_slack_ns=0.030425 hold_slack_ns=0.00685 ...
   SIGNOFF FAIL truckee (not signed off): 26 passed; failed: gatesim; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The final netlist, started from all ones, ended the drain of reset_core
with the partner of link 0 owing one token and nothing else open. The same
run fails in the cycle simulator with random initial values at seed 2, on
the RTL of release 1.0 as on this one, so the receiver fix did not cause
it, and release 1.0 passed the gate simulation only because its netlist
met other starting states. The drain had found the bench idle about 400
cycles in, because responses that a reset may have lost are not counted as
open, while late responses were still on their way to link 0, and the
first of them arrived before the check 40 cycles later. Commit e313c63 lets
the drain end only after 300 idle cycles in a row. The run then passes at
that seed, and a gate simulation alone (``--only gatesim``, its own output
folder) of this run's netlists with the changed bench passed all 24 items:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1516 s

Setup and hold slack in ps are below, from the command's own extraction,
as the worst path of each report.

=======  ======  ======  =====
Mode     Corner  Setup   Hold
=======  ======  ======  =====
func     SS      30.4    19.7
func     TT      153.1   12.2
func     FF      218.3   6.9
shift    SS      216.2   19.7
shift    TT      279.6   12.2
shift    FF      314.0   7.6
capture  SS      30.4    19.7
capture  TT      153.1   12.2
capture  FF      218.3   6.9
=======  ======  ======  =====

The static drop is 1.84% on VDD (at a macro clock buffer near the north
edge) and 1.66% on VSS at 224 mW of workload power at TT. The lock check
passed. Counted with the directed runs, as outside a release, mutants were
caught at 96.7% over all modules and 85.0% in control logic (survivors 3,
94, 107 and 108), and coverage is 99.3% of lines and 98.0% of branches.

4 Own checks
============

``make own-checks`` passed all six checks. The clock report gives the
following, in ps.

=====  ============  ======  =========  ======
Tree   Clock, mode   Corner  Insertion  Skew
=====  ============  ======  =========  ======
lclk   lclk, func    SS      322.6      55.0
lclk   lclk, func    FF      198.1      35.3
cclk   cclk, func    SS      301.1      17.0
cclk   cclk, func    FF      182.5      17.9
lclk   sclk, shift   SS      329.6      55.0
lclk   sclk, shift   FF      202.4      35.3
cclk   sclk, shift   SS      307.5      17.0
cclk   sclk, shift   FF      186.2      17.9
rclk   rclk, func    SS      273.4      0.9
rclk   sclk, shift   SS      280.3      0.9
=====  ============  ======  =========  ======

The 49 chains hold 7,676 lclk, 13,406 cclk and 163 rclk flops, the longest
447, and each shifts its pattern through. The SLVT share is 5.86%.

5 Against release 1.0
=====================

The figures of release 1.0 (runs so7 and so8) and of this run are below.

=====================================  ===================  ===================
Figure                                 so7, so8             so9
=====================================  ===================  ===================
Verdict                                OPEN, release FAIL   FAIL, gate sim.
Response flits per 1,000 lclk cycles   833                  833
Synthesized cells                      89,192               89,165
Placed cells                           106,915              106,737
Worst setup, SS                        21.2 ps              30.4 ps
Worst hold, FF                         5.7 ps               6.9 ps
Skew, lclk and cclk, SS                45.0, 22.9 ps        55.0, 17.0 ps
Insertion, lclk and cclk, SS           327.6, 308.0 ps      322.6, 301.1 ps
Static drop, VDD and VSS               1.66%, 1.65%         1.84%, 1.66%
SLVT share                             4.08%                5.86%
=====================================  ===================  ===================

The die, core and macro placement are those of release 1.0.

6 Not checked
=============

The whole sign-off was not run again after the drain change; only the
gate simulation was, on this run's netlists. No hand-off views were built
from this run, since release 1.0 hands over those of runs so7 and so8.
Paths through the SRAMs rest on the kit's typical-only SRAM views, and the
DRC deck ran on the command's sample of windows.

In the cycle simulator with random initial values, 7 of the 11 seeds tried
(1, 3, 6, 7, 9, 10 and 11) stop in the first 3 ns on the RTL's own
assertions in the receiver and the response return, before the reset
synchronizers that enable those assertions have been clocked. The gate
simulation carries no RTL assertion, so it does not see this, and no
starting state of the design itself was found at fault.

.. ============================================================================
.. signoff_so7.rst : whole sign-off from a clean checkout
.. ============================================================================

==============================================================
Run so7: the changed RTL to GDS and sign-off, clean checkout
==============================================================

1 Run
=====

Commit b55bb39 was checked out afresh into an empty folder, with ``build/``
a link to an empty folder, and ``make signoff SIGNOFF_CORES=8
SIGNOFF_ARGS=--record`` was run there with the layout at 8 threads. The
target synthesizes, lays out to GDS, runs the whole sign-off command and
then ``make own-checks``. The RTL holds the five changes since the freeze
that the specification lists in its section 9.3: the data-only reorder
buffer with the oldest-first response switch, the link model's INIT
exchange, the configuration copies kept through a reset of their own
domain, a 49th scan port pair, and a receiver that frames each flit alone
after a failed packet until it finds an IRTRY with CLEAR_ERROR. The flow
adds sclk's short branch to the controllers (run p10), the outline frozen
at the floorplan of the freeze, and 10% of M5 kept at the route stage.

A trial layout of the merged changes before the receiver's fix, run p11 at
commit 4e4827b, reached GDS with 107,031 cells, 15.8 ps of setup and 6.0 ps
of hold at the flow's estimate, no overflow and no router violation, and
passed the project's six own checks. Two passes came after it. The first, at
commit 5490473, stopped at the route stage's gate with one M5 edge a track
over, at the west corner of link 1's request RAM, where the macro's own M5
straps take the tracks above:

.. code-block:: text

   violation type: Vertical congestion
     comment: capacity:18 usage:19 congestion:1
     bbox = (84.3600, 40.4700) - (84.9300, 41.0400) on Layer -
   Global route overflow: 1
   FLOW ERROR: global route overflow of 1, over 0

M5 was 30% used over the die. On that pass's tree database, a global route
that kept 10% of M5 in hand in place of 15% left no overflow, and so did one
with 5%. Commit 7241a72 gives the route stage 10% and leaves the placer at
15%, so placement and the tree stayed as they were.

The second, run so6 at commit 7241a72, routed and went into the sign-off,
which was stopped after its gate simulation check failed. The run
reset_core offered the first quadrant request after crst_n at the 34th
cclk edge from some starting states, against the 32nd or 33rd that the
interface datasheet stated:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 3851 s
           fail synth/test=reset_core: fails from seed2: BENCH FAIL: 1 errors in reset_core, after: 3926405 ERROR the first request after crst_n was offered at cclk edge 34, expected 32 or 33

The request waits for its link's response return to reopen, a round trip
through two crossings, each of which can take one cycle more of its
receiving clock, so the statement was too narrow. Commit b55bb39 gives the
range of the 32nd to the 35th edge in the datasheet and in reset_core, and
changes nothing else that the layout reads. Run so6 had passed size,
structure, design, equivalence, placement, LVS, grid, crossings, bench,
coverage and RTL match before it was stopped. Run so7's final DEF and
netlist are those of run so6, byte for byte.

The checkout lies outside the folder that holds the locked limits, so the
command's lock check had nothing to compare there (N/A). Commit b55bb39
passed that check from the project's main checkout with ``--only lock``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s

2 Layout
========

The layout picture below is drawn from the final DEF by
``flow/pictures.tcl``, as ``make figures FIGURE_RUN=so7`` draws it, and the
congestion map beside it in the same folder is that of the tree stage.

.. image:: ../doc/figures/layout_so7.png
   :width: 480

The stage reports give the following. Setup is the design's worst at SS,
hold the worst over func and shift at FF, both from the flow's own estimate
of the parasitics, and utilization is that of the frozen core of 263.52 x
164.70 um.

==============  ========  =========  =========  ========  =====  ===========
Stage           Cells     Setup      Hold       Overflow  DRC    Utilization
                          (ps)       (ps)
==============  ========  =========  =========  ========  =====  ===========
1_floorplan     89,192    -5.2       ideal      n/a       n/a    53.25%
5_place         99,311    -13.5      ideal      1         n/a    58.61%
6_cts           102,404   22.4       5.7        n/a       n/a    59.46%
7_route         104,881   17.9       6.3        0         3      59.83%
8_eco           106,915   17.9       7.1        n/a       0      60.11%
10_final        106,915   17.9       3.8        n/a       0      60.11%
==============  ========  =========  =========  ========  =====  ===========

The placement stage's overflow is the estimate that sizes the placer's
swelling, and the route stage's own global route, which gates detailed
routing, left none:

.. code-block:: text

   Total          6054439       1769918           29.23%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (180.1, 52.4) (182.4, 54.7) um: 120% of what detailed routing can fill; 1.0% of the die is above 100%.

Detailed routing left three violations, which the ECO stage's reroute of
their nets cleared, and no antenna violation. The cells that the layout
adds are broken down by kind in the specification's section 6.1: 18,852
added and 1,129 removed, of which 6,431 are hold buffers (1,154 at port
inputs, 2,228 at SRAM inputs and 3,049 at register inputs).

3 Own checks
============

``make own-checks`` ran after the sign-off. Its clock report found the
floorplan's content stamp renewed, because the stamp had been taken before
synthesis wrote the netlist, and laid the block out again. The new final
DEF equals the signed-off one byte for byte, and the Makefile is since
fixed (commit 5a379ee). The checks gave:

.. code-block:: text

   occ-check              PASS  PASS
   reset-check            PASS  PASS
   scan-shift             PASS  PASS
   vt-share               PASS  PASS SLVT share 4.08%, limit 35%
   floorplan-check-final  PASS  11 passed, 0 failed
   clock-report           PASS  PASS
   6 passed, 0 failed

The clock report gives the following, in ps. Capture mode gives the func
figures on the lclk and cclk trees and the shift figures on rclk.

=====  ============  ======  =========  ======
Tree   Clock, mode   Corner  Insertion  Skew
=====  ============  ======  =========  ======
lclk   lclk, func    SS      327.6      45.0
lclk   lclk, func    FF      201.5      31.1
cclk   cclk, func    SS      308.0      22.9
cclk   cclk, func    FF      188.8      18.3
lclk   sclk, shift   SS      335.0      45.0
lclk   sclk, shift   FF      206.3      31.1
cclk   sclk, shift   SS      314.5      22.9
cclk   sclk, shift   FF      192.7      18.3
rclk   rclk, func    SS      272.8      0.8
rclk   rclk, func    FF      159.8      1.1
rclk   sclk, shift   SS      280.3      0.8
rclk   sclk, shift   FF      164.6      1.1
=====  ============  ======  =========  ======

The 49 chains hold 7,676 lclk, 13,406 cclk and 163 rclk flops, the longest
447, and each shifts its pattern through. The SLVT share is 4.08%.

4 Sign-off
==========

The command's verdict and figures:

.. code-block:: text

   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_rsp_flits_per_kcycle: 833 (at least 950) [open: 832 response flits per 1,000 lclk cycles in the workload run of make bench (at least 950): each quadrant response port offers one header at a time, so the oldest-first switch cannot start a link's oldest response behind another link's, see the specification's throughput section]
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_rsp_flits_per_kcycle=833 bench_pass_latency_ps=14207 bench_read16_flits_per_kcycle=542 bench_write64_flits_per_kcycle=529 synth_cells=89192 die_area_um2=45270 core_area_um2=43402 cell_area_um2=16352 wire_length_um=1.0044e+06 power_mw=224.07 period_ns=0.8888 setup_slack_ns=0.021186 hold_slack_ns=0.005701 timed_endpoints=1.3628e+05 exceptions=27 excepted_endpoints=4192 max_delays_ns=0.4
   SIGNOFF OPEN truckee (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup and hold slack in ps are below, from the command's own extraction,
as the worst path of each report.

=======  ======  ======  =====
Mode     Corner  Setup   Hold
=======  ======  ======  =====
func     SS      21.2    21.5
func     TT      144.0   12.8
func     FF      206.8   7.0
shift    SS      214.5   21.5
shift    TT      277.5   12.8
shift    FF      313.0   7.0
capture  SS      21.2    21.5
capture  TT      144.0   12.8
capture  FF      206.8   5.7
=======  ======  ======  =====

The worst setup path at SS runs through link 3's pass-through FIFO, and the
worst hold at FF is the register port input ``reg_wdata[14]`` in capture
mode. The static drop is 1.66% on VDD and 1.65% on VSS at 224 mW of
workload power at TT. The DRC deck ran on 92 of the die's 459 windows and
judged no marker outside the 13 rules that stock blocks also break. Mutants
were caught at 93.3% over all modules and 80.0% in control logic; mutants
3, 94, 107 and 108 survive, with the reasons that the README gives. The run
wrote its figures to ``runs/signoff.csv``.

5 Against run so5
=================

The figures of run so5 (layout p9, commit fe97bea) and of this run are
below.

=====================================  ===================  ===================
Figure                                 so5                  so7
=====================================  ===================  ===================
Verdict                                FAIL (stale rows)    OPEN (goal row only)
Response flits per 1,000 lclk cycles   780                  833
16-byte reads, 64-byte writes          535, 527             542, 529
Synthesized cells                      85,822               89,192
Placed cells                           103,020              106,915
Die                                    267.8 x 169.0 um     267.84 x 169.02 um
Worst setup, SS                        18.7 ps              21.2 ps
Worst hold, FF                         7.1 ps               5.7 ps
Shift insertion via controllers, SS    445.9, 429.0 ps      335.0, 314.5 ps
Skew, lclk and cclk, SS                49.3, 26.5 ps        45.0, 22.9 ps
Static drop, VDD and VSS               1.56%, 1.36%         1.66%, 1.65%
Scan chains, longest                   48, 439              49, 447
Mutants, all and control               93.3%, 80.0%         93.3%, 80.0%
=====================================  ===================  ===================

6 Not checked
=============

The sign-off's lock check had nothing to compare in the clean checkout (see
section 1); the commit passed it from the main checkout. Paths through the
SRAMs rest on the kit's typical-only SRAM views, and the drop counts from
the bump feed points. The DRC deck ran on a sample of windows, as the
command draws them. The clock figures of section 3 come from the clock
report on the flow's extraction, not from the sign-off's.

.. ============================================================================
.. signoff_so16.rst : release 1.5, one whole sign-off from one checkout
.. ============================================================================

==================================================================
Run so16: release 1.5, layout, whole sign-off and hand-off views
==================================================================

1 Run
=====

Commit 5645e17 was cloned afresh beside the folder that holds the locked
limits, with ``build/`` a link to an empty folder, and ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` ran there: synthesis and every
layout stage with 8 threads (about 11 minutes), then the whole sign-off on
12 cores in 5,654 s, 104 minutes in all. The RTL and flow are those of
commit 4f3909b, and the final database and the synthesized netlist are byte
for byte those of run p20 (record ``layout_p16.rst``). The testbench's
helpers built their runs beside it on at most nine cores.

2 Sign-off
==========

The sign-off's report:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  placement    4 of 4 items passed, 93 s
   PASS  design       14 of 14 items passed, 133 s
   PASS  crossings    15 of 15 items passed, 293 s
   PASS  lvs          7 of 7 items passed, 474 s
   PASS  equiv        6 of 6 items passed, 2504 s
   PASS  grid         7 of 7 items passed, 2631 s
   PASS  bench        18 of 18 items passed, 2898 s
   PASS  rtl          7 of 7 items passed, 3059 s
   PASS  parasitics   3 of 3 items passed, 3196 s
   PASS  electrical   19 of 19 items passed, 3196 s
   PASS  slack        54 of 54 items passed, 3202 s
   PASS  corners      14 of 14 items passed, 3202 s
   PASS  macros       15 of 15 items passed, 3794 s
   PASS  coverage     3 of 3 items passed, 3819 s
   PASS  drc          3 of 3 items passed, 3858 s
   PASS  mutants      2 of 2 items passed, 4056 s
   PASS  power        5 of 5 items passed, 4079 s
   PASS  ir           2 of 2 items passed, 4295 s
   FAIL  gatesim      23 of 24 items passed, 4418 s
           fail final/test=valid_drop: fails from seed3: BENCH FAIL: 1 errors in
           valid_drop, after: 1319237 ERROR link 3 stalled while link 0 was cut off
   PASS  routing      5 of 5 items passed, 5563 s
   PASS  exceptions   3 of 3 items passed, 5649 s
   PASS  clocks       27 of 27 items passed, 5650 s
   PASS  constrained  26 of 26 items passed, 5651 s
   PASS  sdc          35 of 35 items passed, 5654 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_rsp_flits_per_kcycle: 834 (at least 950) [open: ...]
   N/A   frozen, rebuilt, antenna, levels, faults
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL truckee (not signed off): 26 passed; failed: gatesim; open: goals

The throughput goal is the pending row of ``signoff/pending``. The
standard-cell power goal passes at 50.99 mW against at most 52.59 mW. The
record check wrote release 1.5's figures to ``runs/signoff.csv``.

The gate-level failure is the run valid_drop on the final netlist at the
third of its four random draws. While link 0's partner held its valid low
for 120 cycles in a pass-through write, the run counts the response flits of
links 1 to 3 and wants at least 40 on links 2 and 3:

.. code-block:: text

   1319237 during the drop: responses 110 110 25
   1319237 ERROR link 3 stalled while link 0 was cut off
   link 3 partner: 2713 flits seen, 2500 response flits, 0 retries asked by
   the block, 0 by the partner, 0 tokens taken back, 0 packets closed

Link 3 had no error and delivered all its 500 responses; only the window
fell short. The same run passed at the final netlist's other three draws,
at the synthesized netlist's four, and in the cycle simulator at seeds 1 to
30, whose fewest flits in the window were 50 (seed 3, link 3). Each draw
gives other traffic, and 1.5's longer INIT exchange moves the draws. Why
link 3 got so few flits at this one was not traced. The quadrant response
ports offer one header at a time, which is the throughput goal's open
cause, and while the cut packet held link 1's output they may have held
link 3's responses behind link 1's. The item is now the second row of
``signoff/pending``, with that figure; the sign-off was not run again.

==========================  ==============  ==============
Figure                      so15 (1.4)      so16 (1.5)
==========================  ==============  ==============
Response flits per kcycle   833             834
Pass-through latency        14,207 ps       14,207 ps
Read16, write64             542, 529        544, 533
Synthesized cells           78,714          80,060
Cell area, final            15,634 um2      16,034 um2
Worst setup                 +28.1 ps        +39.0 ps
Worst hold                  +7.2 ps         +6.8 ps
Standard-cell power (TT)    49.00 mW        50.99 mW
Total power (TT)            210.23 mW       212.23 mW
Static IR drop              1.44%           1.81%
Coverage, lines, branches   96.3%, 94.4%    96.1%, 94.3%
Mutants, all, control       96.7%, 95.0%    96.7%, 90.0%
==========================  ==============  ==============

Coverage is the figure by the design's own bench alone, which binds at a
release; with the sign-off's other runs it is 99.0% of lines and 97.7% of
branches. The mutant figures are with every run; by the design's own bench
alone they are 93.3% and 75.0%, against bars of 85% and 70%. The standard
cells take 12.45 mW of clock, 25.04 mW of sequential and 13.51 mW of
combinational power, with 2.84 mW of leakage among them, and the macros
161.24 mW, so the block at the statement of work's SRAM figures takes
94.99 mW. The survivors are 3 and 94, those of run so15, and 97, which
holds link 3's receiver's request flag at one in its retry timer, so that
the timer runs while the first retry request waits for the read side; its
pulses then only set the transmitter's request flag, which is set already.

3 Layout
========

98,191 cells, SLVT share 15.57% at the final stage, utilization 51.98% at
the floorplan, router DRC 0, flow slack +34.8 ps setup and +7.4 ps hold.
``make hold-report`` counts 7,057 hold buffers: 766 at ports, 1,799 at SRAM
inputs and 4,492 at register inputs. The scan stitch built 19 lclk chains
of 432 or 433 flops, 30 cclk chains of 447 or 448 and the rclk chain of 163.

4 Own checks and hand-off
=========================

The own checks, run by the same make target after the sign-off:

.. code-block:: text

   occ-check              PASS  PASS
   reset-check            PASS  PASS
   scan-shift             PASS  PASS
   vt-share               PASS  PASS SLVT share 15.57%, limit 35%
   floorplan-check-final  PASS  11 passed, 0 failed
   clock-report           PASS  PASS

The clock report reads the final stage's extraction: at SS in func mode
lclk has 285.3 ps of insertion and 25.9 ps of skew, cclk 274.7 and 50.2 ps,
and in shift sclk reaches them in 291.7 and 281.3 ps.

``make handoff`` built release 1.5's views from this run's database and the
sign-off's parasitics, and ``make handoff-check`` read them back and passed:

.. code-block:: text

   handoff reference: 2278 signal pins, 20 macros
   handoff abstract: pass
   handoff gds: pass
   mode     corner     setup  sign-off      hold  sign-off
   func     SS          39.0      39.0      20.7      20.7
   func     FF         209.9     209.9       7.7       7.7
   shift    FF         314.8     314.8       7.7       7.7
   capture  FF         209.9     209.9       7.7       6.8
   handoff check: PASS

``make handoff-diff HANDOFF_BEFORE=...`` against run so15's views of
release 1.4:

.. code-block:: text

   abstract: differs but for its comment lines; pins 2278 and 2280, 186 differ
     in shape or layer, 2 added
   timing model SS: 3342 and 3344 arcs, not the same pins, related pins and
     types; 4466 arcs with other values, largest change 1028.34 ps at
     scan_out[1] from lclk (rising_edge)
   netlist: 96698 and 98211 cells, 25926 added, 24413 removed

The two pins added are ``scan_in[49]`` and ``scan_out[49]``, and the pins
moved are the north edge's, at their new pitch. The ``scan_out`` arcs change
most, since each chain now ends on another register.

5 Not run
=========

The sign-off was not run again with the gate-level item pending. The runs
model_no_group and poll_behind_reads, added after commit 5645e17, are in the
testbench of later commits and were not in this sign-off's bench; they ran
in the cycle simulator at the default seed and seeds 1 to 5.

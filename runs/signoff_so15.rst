.. ============================================================================
.. signoff_so15.rst : release 1.4, one whole sign-off from one checkout
.. ============================================================================

==================================================================
Run so15: release 1.4, whole sign-off and hand-off views
==================================================================

1 Run
=====

Commit 0f9d142 was cloned afresh beside the folder that holds the locked
limits, with ``build/`` a link to an empty folder, and ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` ran there with nothing else heavy
beside it: synthesis and every layout stage with 8 threads, then the whole
sign-off on 12 cores in 4,906 s. Commit 0f9d142 differs from commit 1aa97ff,
the sources of run so14, in documents and run records only, and the final
database (``final.odb``) and the synthesized netlist are byte for byte run
so14's. Run so15 is thus the whole sign-off that run so14's layout did not
get (record ``signoff_so14.rst``).

2 Sign-off
==========

The sign-off's report:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  placement    4 of 4 items passed, 54 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  lvs          7 of 7 items passed, 321 s
   PASS  equiv        6 of 6 items passed, 838 s
   PASS  crossings    15 of 15 items passed, 943 s
   PASS  bench        18 of 18 items passed, 1097 s
   PASS  rtl          7 of 7 items passed, 1265 s
   PASS  coverage     3 of 3 items passed, 2098 s
   PASS  grid         7 of 7 items passed, 2184 s
   PASS  macros       15 of 15 items passed, 2678 s
   PASS  gatesim      24 of 24 items passed, 2737 s
   PASS  drc          3 of 3 items passed, 2762 s
   PASS  parasitics   3 of 3 items passed, 2828 s
   PASS  electrical   19 of 19 items passed, 2828 s
   PASS  slack        54 of 54 items passed, 2833 s
   PASS  corners      14 of 14 items passed, 2833 s
   PASS  mutants      2 of 2 items passed, 2979 s
   PASS  power        5 of 5 items passed, 3092 s
   PASS  ir           2 of 2 items passed, 3279 s
   PASS  routing      5 of 5 items passed, 4705 s
   PASS  exceptions   3 of 3 items passed, 4903 s
   PASS  clocks       27 of 27 items passed, 4904 s
   PASS  constrained  26 of 26 items passed, 4904 s
   PASS  sdc          35 of 35 items passed, 4906 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_rsp_flits_per_kcycle: 833 (at least 950) [open: ...]
   N/A   frozen, rebuilt, antenna, levels, faults
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN truckee (not signed off): 27 passed; open: goals

The one open item is the throughput goal, the pending row of
``signoff/pending``. The standard-cell power goal passes at 48.997 mW
against at most 52.59 mW. The record check wrote release 1.4's figures to
``runs/signoff.csv``.

==========================  ==============  ==============
Figure                      so13 (1.3)      so15 (1.4)
==========================  ==============  ==============
Response flits per kcycle   833             833
Pass-through latency        14,207 ps       14,207 ps
Read16, write64             542, 529        542, 529
Synthesized cells           77,897          78,714
Cell area, final            15,367 um2      15,634 um2
Worst setup                 +21.5 ps        +28.1 ps
Worst hold                  +6.2 ps         +7.2 ps
Standard-cell power (TT)    48.96 mW        49.00 mW
Total power (TT)            210.22 mW       210.23 mW
Coverage, lines, branches   96.9%, 95.0%    96.3%, 94.4%
Mutants, all, control       93.3%, 80.0%    96.7%, 95.0%
==========================  ==============  ==============

Coverage is the figure by the design's own bench alone, which binds at a
release; with the sign-off's other runs it is 99.5% of lines and 98.1% of
branches. ``make power-split`` on this run splits the standard cells into
12.04 mW of clock, 24.54 mW of sequential and 12.42 mW of combinational
power, with 2.71 mW of leakage among them. The macros take 161.23 mW
(117.23 mW of the kit's Liberty charge and the statement of work's 44 mW),
so the block at the statement of work's SRAM figures takes 93.00 mW. The
mutant draw's survivors are 3 (an offer of the response switch marked as
guessed) and 94 (the transmitter's reset of link 2's registered receiver
flags), those of run so14.

3 Layout
========

The layout is run so14's (record ``signoff_so14.rst``, section 3): 96,678
cells, utilization 51.51% at the floorplan (waived), router DRC 0, flow
slack +24.7 ps setup and +4.8 ps hold. ``make hold-report`` counts the same
6,710 hold buffers: 1,277 at ports, 2,247 at SRAM inputs and 3,186 at
register inputs.

4 Own checks and hand-off
=========================

The own checks, run by the same make target after the sign-off:

.. code-block:: text

   occ-check              PASS  PASS
   reset-check            PASS  PASS
   scan-shift             PASS  PASS
   vt-share               PASS  PASS SLVT share 6.87%, limit 35%
   floorplan-check-final  PASS  11 passed, 0 failed
   clock-report           PASS  PASS

The clock report reads the final stage's extraction: at SS in func mode
lclk has 285.9 ps of insertion and 42.2 ps of skew, cclk 279.3 and 48.9 ps,
and in shift sclk reaches them in 292.0 and 285.7 ps, as in run so14.

``make handoff`` built release 1.4's views from this run's database and the
sign-off's parasitics, and ``make handoff-check`` read them back and passed:

.. code-block:: text

   handoff abstract: pass       (20 macros, 2,276 signal pins, 0 faults)
   handoff gds: pass            (267.840 x 169.020 um, 2,276 pins labelled)
   mode     corner     setup  sign-off      hold  sign-off
   func     SS          28.0      28.1      20.2      20.2
   func     TT         152.2     151.0      13.0      13.0
   func     FF         216.1     214.3       7.2       7.2
   shift    FF         314.8     314.8       7.2       7.2
   capture  FF         216.1     214.3       7.2       7.2
   handoff check: PASS

The largest difference from the sign-off's slack is 1.8 ps, setup in func
and capture at FF, within the check's 5 ps. The timing models give each
output 17.4 to 38.3 ps earlier than the netlist, since they are written
without the port drivers and derates (integration notes, section 3.3).

5 Beside the run
================

After the sign-off, run v1 (record ``probe_v1.rst``) ran the bench at other
seeds of its random draw and found four runs that fail at some draws: a
testbench fault in the cclk reset of cut_packets, a state that cut_packets
does not always reach, a first quadrant request one cclk edge ahead of the
datasheet in reset_core at one phase of the clocks, and a trial series of
retry_control that misses its case at one draw. ``make handoff-diff``
against release 1.3 was not run.

.. ============================================================================
.. signoff_so14.rst : release 1.4 laid out and signed off from one checkout
.. ============================================================================

==================================================================
Run so14: release 1.4, new layout, sign-off and hand-off views
==================================================================

1 Run
=====

Commit 1aa97ff was cloned afresh beside the folder that holds the locked
limits, with ``build/`` a link to an empty folder, and ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` ran there: synthesis and every
layout stage with 8 threads (about 9 minutes on this machine), then the
whole sign-off on 12 cores.

The sign-off did not finish. At about 5,300 s, after 22 checks had passed, the
kernel's out-of-memory killer stopped its main process (9.5 GB resident)
when a local CI run, with its five testbench builds, was started beside it.
The make target went on to the own checks, which passed. The checks that
had not run (exceptions, clocks, constrained, sdc, routing, goals, levels
and faults) then ran with ``signoff run --only`` into a folder of their own
on the same database, and so did size and power, whose figures the killed
run never printed. Release 1.4 therefore has no whole sign-off run, and the
record check did not write its figures to ``runs/signoff.csv``. The next
whole run is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout,
with nothing else heavy beside it.

The RTL differs from release 1.3 in the link receiver only (interface
datasheet, section 4.3). The layout flow, floorplan, macro places and grid
are those of release 1.3.

2 Sign-off
==========

The whole run's report, up to the kill:

.. code-block:: text

   PASS  lock, size, structure, design, crossings, lvs, equiv, placement, bench,
         rtl, grid, coverage, parasitics, electrical, slack, corners, power,
         macros, drc, ir, gatesim (24 of 24), mutants
   N/A   rebuilt, frozen, antenna
   (killed: out of memory)

The remaining checks, run with ``--only`` on the same database:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 2778 s
   PASS  exceptions   3 of 3 items passed, 2969 s
   PASS  clocks       27 of 27 items passed, 2969 s
   PASS  constrained  26 of 26 items passed, 2969 s
   PASS  sdc          35 of 35 items passed, 2972 s
   N/A   levels, faults
   ERROR goals        0 of 4 items passed, 0 s
           error cell_power_mw: this run measured no figure power_mw; ...

Every check but goals has thus passed on this layout. The goals check
judges figures measured by other checks of the same run, so it errs in a
partial run and can only be judged in a whole one.

Size and power passed on their own (``--only size,power``): 78,714
synthesized cells and 210.23 mW at TT with the SRAMs' Liberty, against
210.22 mW in release 1.3. The power groups and the standard-cell figure
that the goal row judges come with the goals check, which was not judged.

==========================  ==============  ==============
Figure                      so13 (1.3)      so14 (1.4)
==========================  ==============  ==============
Response flits per kcycle   833             833
Pass-through latency        14,207 ps       14,207 ps
Read16, write64             542, 529        542, 529
Synthesized cells           77,897          78,714
Cell area, final            15,367 um2      15,634 um2
Worst setup                 +21.5 ps        +28.1 ps
Worst hold                  +6.2 ps         +7.2 ps
Standard-cell power (TT)    48.96 mW        not printed
Total power (TT)            210.22 mW       210.23 mW
Coverage, lines, branches   96.9%, 95.0%    96.3%, 94.4%
Mutants, all, control       93.3%, 80.0%    96.7%, 95.0%
==========================  ==============  ==============

The workload figures are release 1.3's, because the change alters no cycle
of traffic without one-flit images. The mutant draw has two survivors,
3 (an offer of the response switch marked as guessed) and 94 (the
transmitter's reset of link 2's registered receiver flags), against bars of
85% and 70%. By the design's own bench alone, which binds at a release, the
scores are 93.3% and 75.0%. Release 1.4's coverage in the table is the figure by the
design's own bench alone, 96.3% of lines and 94.4% of branches, because the
killed run printed no total; the check passed.

3 Layout
========

The flow's figures for the final stage:

.. code-block:: text

   cells 96678, cell area 15633.6 um2, macro area 9737.7 um2, core 43401.7 um2
   utilization 51.51 % at the floorplan (waived), 58.46 % final
   worst slack max 24.7, worst slack min 4.8 (shift at FF)
   Router DRC violations: 0, Antenna violations: 0

Synthesis counts 78,714 cells, 817 more than release 1.3, for the 24 header
bits, 8 places and the counters that each receiver now keeps. ``make
hold-report`` counts 6,710 hold buffers: 1,277 at ports, 2,247 at SRAM
inputs and 3,186 at register inputs (D 2,211, scan 934, logic 41), against
1,303, 1,830 and 2,533 in release 1.3. The rise comes with the new
placement; its cause was not traced.

4 Own checks and hand-off
=========================

The own checks passed:

.. code-block:: text

   occ-check              PASS  PASS
   reset-check            PASS  PASS
   scan-shift             PASS  PASS
   vt-share               PASS  PASS SLVT share 6.87%, limit 35%
   floorplan-check-final  PASS  11 passed, 0 failed
   clock-report           PASS  PASS

The clock report reads ``final.spef``: at SS in func mode lclk has 285.9 ps
of insertion and 42.2 ps of skew, cclk 279.3 and 48.9 ps, and in shift sclk
reaches them in 292.0 and 285.7 ps.

``make handoff`` built release 1.4's views from this run's database, and
``make handoff-check`` read them back and passed:

.. code-block:: text

   handoff abstract: pass       (20 macros, 2,276 signal pins, 0 faults)
   handoff gds: pass            (267.840 x 169.020 um, 2,276 pins labelled)
   mode     corner     setup  sign-off      hold  sign-off
   func     SS          28.0      28.1      20.2      20.2
   func     FF         216.1     214.3       7.2       7.2
   handoff check: PASS

The largest difference from the sign-off's slack is 1.8 ps, setup in func
and capture at FF, within the check's 5 ps.

5 Beside the run
================

``make bench-selftest`` passed all 11 cases and ``make unit-link-selftest``
all 16 copies at commit 1aa97ff. ``make unit-link`` passes every case at
all four wire delays but case 23, which fails as listed (review row R49).
``make bench-fourstate`` passed 45 of 46 runs: cut_packets fails there
because the cut pass-through write had not left link 0's request buffer
when crst_n fell, so no copy was cut on link 1; the same RTL passes it with
release 1.3's testbench, and the cause of the delay was not traced. ``make
model`` passed every run at commit b1c04a6 (protocol model results,
section 4). ``make handoff-diff`` against release 1.3 was not run, and no
local CI run finished.

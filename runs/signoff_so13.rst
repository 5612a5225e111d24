.. ============================================================================
.. signoff_so13.rst : release 1.3 signed off from one clean checkout
.. ============================================================================

===================================================================
Run so13: release 1.3, whole sign-off and hand-off views
===================================================================

1 Run
=====

Commit ce560b9 was cloned afresh beside the folder that holds the locked
limits, with ``build/`` a link to an empty folder, and ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` ran there: synthesis and every
layout stage with 8 threads (about 20 minutes), the whole sign-off on 12
cores (8,124 s), and the six own checks. Nothing else heavy ran beside it
until its mutant check had ended. ``make handoff`` and ``make handoff-check``
then ran in the same checkout.

The RTL and layout flow are those of run so12 (commit b0cea37). Since then
the testbench's check of a write cut by lrst_n counts the write's framing
(commit dc6d37b, section 3), and the sign-off's directed cases include the
nine of release 1.3 (commit ce560b9), which run so12 had left out of the
sign-off's bench, coverage and mutants. The layout came out byte for byte
equal to run so12's: ``final.def`` and ``final.v`` are identical, as are the
sign-off's setup and hold reports of every mode and corner.

2 Sign-off
==========

.. code-block:: text

   PASS  lock, size, structure, design, crossings, lvs, equiv, rtl, placement, bench,
         grid, coverage, drc, gatesim (24 of 24), macros, mutants, parasitics, electrical,
         slack, corners, power, ir, exceptions, clocks, constrained, sdc, routing
   N/A   rebuilt, frozen, antenna, levels, faults, record
   OPEN  goals        4 of 5 items passed
           fail bench_rsp_flits_per_kcycle: 833 (at least 950) [open: ...]
   SIGNOFF OPEN truckee (not signed off): 27 passed; open: goals

The one open item is the throughput goal, the row of ``signoff/pending``
since release 1.0. The record check wrote the run's figures to
``runs/signoff.csv``.

==========================  ==============  ==============
Figure                      so11 (1.2)      so13 (1.3)
==========================  ==============  ==============
Response flits per kcycle   833             833
Pass-through latency        14,207 ps       14,207 ps
Read16, write64             542, 529        542, 529
Synthesized cells           76,603          77,897
Cell area                   15,231 um2      15,367 um2
Worst setup                 +21.2 ps        +21.5 ps
Worst hold                  +6.8 ps         +6.2 ps
Standard-cell power (TT)    47.87 mW        48.96 mW
Total power (TT)            209.14 mW       210.22 mW
Coverage, lines, branches   98.3%, 96.7%    96.9%, 95.0%
Mutants, all, control       96.7%, 85.0%    93.3%, 80.0%
==========================  ==============  ==============

The standard cells split into 12.52 mW of clock, 24.20 mW of sequential and
12.24 mW of combinational power, with 2.69 mW of leakage among them. The
macros take 161.26 mW (117.26 mW of the kit's Liberty charge and the
statement of work's 44 mW). The power goal (at most 52.59 mW) passes.

The mutant draw's survivors are those of run so12, so the nine cases of
release 1.3 killed none of them: 3 (an offer of the response switch marked
as guessed), 94 (the transmitter's reset of the receiver's registered
flags), 109 (a reset flag count of link 1's response return), 29 (a failed
one-flit packet counted as a dropped entry), 95 (a hold ended by any flit in
the receiver's second stage) and 97 (the repeat timer running before the
request left). Section 5 gives the cases written for them afterwards.

3 The cut write at quadrant 2
=============================

Run so12's gate-level reset_link failed at seed 3 on the bench's
requirement of at least three filler flits after lrst_n cuts a nine-flit
local write on its way into quadrant 2. A trace of the RTL at seeds 5 and 7,
which fail the same way, showed the block right and the check wrong:

.. code-block:: text

   5578291 q2 v=1 r=1  flit 2 taken
   5579091 q2 v=1 r=1  flit 3 taken, in the cycle after the ready share fell to 0
   5587891 closed=1 remaining=2   flits 4 to 7 held in the output register and port queue
   5603091 q2 flit 000...0        zero flit (flit 8)
   5603891 q2 flit ffffffff0...0  poisoned tail (flit 9)

The request buffer's output register and the crossbar's two-flit port queue
hold four flits ahead of the closure, so with three flits taken only two
were left to fill, as the interface datasheet, section 8, allows. The check
now counts every flit of the write and fails unless the poisoned tail is its
ninth flit, a zero flit comes before it and no idle cycle separates the
fillers. A copy that ends the cut packet one flit early fails it (``make
bench-selftest``, case req_tail_early). In this run gatesim passed all 24
items, and ``make bench-fourstate`` passed all 39 runs, cut_packets among
them.

4 Layout, own checks and hand-off
=================================

The layout is run so12's (runs/signoff_so12.rst, section 3): 94,043 placed
cells, 51.21% utilization at the floorplan (waived), router DRC 0, overflow
0. The own checks passed:

.. code-block:: text

   occ-check              PASS  PASS
   reset-check            PASS  PASS
   scan-shift             PASS  PASS
   vt-share               PASS  PASS SLVT share 5.17%, limit 35%
   floorplan-check-final  PASS  11 passed, 0 failed
   clock-report           PASS  PASS

The clock report reads ``final.spef``: at SS in func mode lclk has 275.1 ps
of insertion and 24.4 ps of skew, cclk 278.3 and 33.7 ps, and in shift sclk
reaches them in 280.5 and 284.0 ps.

``make handoff`` built release 1.3's views from this run's database and
extraction, and ``make handoff-check`` read them back and passed:

.. code-block:: text

   handoff abstract: pass       (20 macros, 2,276 signal pins, 0 faults)
   handoff gds: pass            (267.840 x 169.020 um, 2,276 pins labelled)
   mode     corner     setup  sign-off      hold  sign-off
   func     SS          21.5      21.5      20.0      20.0
   func     FF         214.6     214.6       7.5       7.5
   capture  FF         214.6     214.6       7.1       6.2
   handoff check: PASS

Every mode and corner read back the sign-off's slack exactly but hold in
capture at FF, 0.9 ps off on a register input path from ``reg_wdata``,
within the check's 5 ps.

5 After the run
===============

Three directed cases were added to the bench after this run (commits
dcb7a63 and 011c1ac): single_failure, repeat_after_wait and
hold_idle_flit. A run of the sign-off's function checks on their commit
(``signoff run --only lock,design,bench,coverage,mutants``) still listed
survivors 29, 95 and 97, because the draw places each of them in link 3's
receiver and the cases ran on link 0 alone. Commit d07393e runs each case on
every link in turn. On copies built without optimization with each fault
placed in link 3 alone, the cases fail:

.. code-block:: text

   29  ERROR single_failure: no retry request on link 3 in 300 cycles after a
       failed one-flit read, with the buffer held full
   97  ERROR repeat_after_wait: link 3 second retry request 3 cycles after the
       first, which the partner answered at once; the first left 518 cycles
       after the failure
   95  ERROR hold_idle_flit: 0 of 6 reads that waited at link 3 in hold were
       delivered

and they pass on the real RTL. The function checks of a local CI run at
commit d07393e then scored 96.7% (29 of 30) and 90.0% (18 of 20), with
coverage unchanged. Survivors 3, 94 and 109 are not killed, for
reasons found by reading the RTL and not traced in simulation. For 94 the
receiver resets the same flags on its own copy of the same reset, so the
transmitter's copies differ only inside the reset, while the link is not
running. 109 shows only with an lclk reset shorter than the round trip that
the datasheet requires, or inside the crossing. 3 only moves the order in
which two quadrants' waiting responses take an output, which the datasheet
leaves free. The figures of section 2 do not include these cases.

6 Not run
=========

The flow's own final report gives -3.0 ps of hold in shift at FF, where the
sign-off passes; it was not traced. ``make handoff-diff`` against release
1.2's views was not run.

.. ============================================================================
.. signoff_so12.rst : release 1.3 from one clean checkout, signed off
.. ============================================================================

===================================================================
Run so12: release 1.3, the link and status mends, from one checkout
===================================================================

1 Run
=====

Commit b0cea37 was cloned afresh beside the folder that holds the locked
limits, with ``build/`` a link to an empty folder, and ``make signoff
SIGNOFF_ARGS=--record`` ran there: synthesis and every layout stage with 8
threads (15 minutes), the whole sign-off on 8 cores, and the six own checks.
It did not end within the time of this release. The layout was done after
15 minutes, and the sign-off's checks had all ended after 112 minutes but
the exception audits of shift and capture at SS, single-threaded processes
that were still running 50 minutes later, when this record was written. Most
of the time went to the testbench's compiles, about 25 minutes each for
release 1.3's testbench. The verdict line, the goals check, the record check
and the run's own pass of the own checks were therefore not reached, and
``runs/signoff.csv`` keeps release 1.2's figures. A local CI run from another clean clone
of the same commit ran beside it for its first half.

2 Sign-off
==========

.. code-block:: text

   PASS  lock, size, design, structure, crossings, lvs, equiv, grid, bench, placement,
         coverage, macros, electrical, parasitics, slack, corners, rtl, power, drc, ir, mutants
   N/A   rebuilt, frozen, antenna
   FAIL  gatesim      23 of 24 items passed
           fail final/test=reset_link: fails from seed3: BENCH FAIL: 1 errors in reset_link
   (exception audits of shift and capture at SS still running; no verdict line)

Every check that ended but gatesim passed, among them bench (833, 14,207 ps,
542 and 529, as in release 1.2), coverage (96.9% of lines and 95.0% of
branches by the design's own bench), mutants (93.3% and 80.0%, bars 85% and
70%), equivalence, the RTL match, crossings, LVS, DRC, static drop (1.42% on
VDD and 1.56% on VSS) and every timing check. Summed from the power check's
instance table, the standard cells take 48.96 mW at TT in the workload run
(goal 52.59 mW, not judged since the goals check was not reached), and the
macros 117.26 mW of Liberty power beside the statement of work's 44 mW, so
210.22 mW in all and 92.96 mW at the SRAM figures of the statement of
work.

The gate-level run of reset_link on the final netlist failed at seed 3 of
three, with its other seeds and every other run passing:

.. code-block:: text

   fail final/test=reset_link: fails from seed3: BENCH FAIL: 1 errors in reset_link,
     after: 5769005 ERROR the cut write ended with 2 filler flits at quadrant 2
   seed 1: quadrant 2 took 3 filler flits with 0 idle cycles between them
   seed 2: quadrant 2 took 3 filler flits with 0 idle cycles between them
   seed 3: quadrant 2 took 2 filler flits with 0 idle cycles between them

The run waits until the 9-flit write has started into quadrant 2, whose
request port is ready in 4% of cycles, then holds the port and resets
lrst_n, and requires at least three filler flits. Seed 3 reported no other
error, so no short or misframed packet reached the quadrant, and the count
of two likely follows from how many flits had left the block before the
cut, which the check does not count. The four-state run of cut_packets gives
the same two, an open item since release 1.1. The cause is not yet shown,
and the item stands in ``signoff/pending``. Run so13 (``runs/signoff_so13.rst``,
section 3) traced the cause to the check, which did not allow for the four
flits that the block holds ahead of the closure.

The mutant draw's survivors are 3 and 94 as in release 1.2, 109 (a reset
flag count of link 1's response return), and three new ones in the mended
receiver: 29 (the one-flit failure's verdict stuck good),
95 (hearing the partner on any packet end) and 97 (the repeat timer running
before the request left). Each needs a better test.

3 Layout
========

The flow's own figures at the final stage, against run p15 and release 1.2's
run so11 (setup in func mode at SS, hold at FF):

==========================  =============  =============  =============
Figure                      so11 (1.2)     p15            so12 (1.3)
==========================  =============  =============  =============
Synthesized cells           76,603         77,630         77,917
Placed cells                93,576         94,807         94,043
Utilization at floorplan    50.84%         51.05%         51.21%
lclk setup at SS            +21.0 ps       +27.0 ps       +12.5 ps
cclk setup at SS            n/a            +30.3 ps       +15.2 ps
Hold at FF, func            +7.1 ps        +7.3 ps        +7.5 ps
Overflow, router DRC        1, 0           0, 0           0, 0
==========================  =============  =============  =============

The flow's own report gives -3.0 ps of hold in shift at FF, where the
sign-off's timing from its own extraction passes. Hold buffers by group
(``make hold-report``): ports 1,303, SRAM inputs 1,830 and register inputs
2,533 (D 1,765, scan 741, logic 27), 5,666 in all, against 1,459, 1,839 and
3,041 in release 1.2.

4 Setup and hold
================

Setup and hold from the sign-off's own extraction, the worst path of each
mode and corner, in ps:

=========  ======  ============  ============  ============  ============
Mode       Corner  Setup, 1.2    Setup, 1.3    Hold, 1.2     Hold, 1.3
=========  ======  ============  ============  ============  ============
func       SS      21.2          21.5          21.5          20.0
func       TT      148.8         147.8         12.3          13.2
func       FF      213.4         214.6         7.1           7.5
shift      SS      216.9         219.0         21.5          20.0
shift      TT      280.6         281.2         12.3          13.2
shift      FF      314.0         315.0         7.1           7.5
capture    SS      21.2          21.5          21.5          20.0
capture    TT      148.8         147.8         12.3          13.2
capture    FF      213.4         214.6         6.8           6.2
=========  ======  ============  ============  ============  ============

The figures are the least slack over the path groups of each report of the
sign-off's slack check.

5 Own checks
============

.. code-block:: text

   occ-check              PASS  PASS
   reset-check            PASS  PASS
   scan-shift             PASS  PASS
   vt-share               PASS  PASS SLVT share 5.17%, limit 35%
   floorplan-check-final  PASS  11 passed, 0 failed
   clock-report           PASS  PASS

The clock report reads the routed extraction (``final.spef``). At SS in
func mode lclk has 275.1 ps of insertion and 24.4 ps of skew and cclk 278.3
and 33.7 ps, and in shift sclk reaches the lclk and cclk trees in 280.5 and
284.0 ps. The scan shift simulation passes through all 49 chains (163 to
448 flops), and the reset check finds every control output known.

6 Not run
=========

The exception audits of shift and capture at SS, the goals and record
checks and the run's own pass of the own checks did not end (section 1).
The hand-off views were not built or read back for release 1.3, and ``make
bench-fourstate`` was not run. The gatesim item was not run again after it
failed.

.. ============================================================================
.. signoff_so10.rst : release 1.0 rebuilt and its first ECO signed off
.. ============================================================================

====================================================================
Run so10: the frozen block and its first ECO from one clean checkout
====================================================================

1 Run
=====

Commit 86614d7 was checked out afresh beside the folder that holds the
locked limits, with ``build/`` a link to an empty folder, and ``make signoff
SIGNOFF_CORES=4 FLOW_THREADS=8`` was run there. The target synthesizes and
lays out the frozen RTL, copies and patches the RTL for the first ECO,
synthesizes the copy, finds the patch and runs the ECO stage on the frozen
final database. It then runs the sign-off command on both configurations
side by side, each with 4 cores (two sign-offs with 8 each would not fit in
the machine's 47 GB), and the six own checks on both layouts. The frozen
block's run compares its figures with release 1.0's in
``runs/signoff.csv``, and the ECO's run records its own there.

2 Layout
========

Synthesis and the frozen block's layout took 15 minutes, and the ECO's
synthesis, patch, stage and GDS 4 more. The frozen block's final DEF and
database equal those of runs so7 and so8 byte for byte, and the ECO's final
DEF equals that of run e1 (record ``runs/eco1_e1.rst``), with the same
patch:

.. code-block:: text

   dc70286066a2f84d4bb1d82f36ec4d0f  so10 flow/final.def       (so8: the same)
   959de194854f47b0179f0b067ce57309  so10 flow/final.odb       (so8: the same)
   5ef81e314791107d949c162cb60117a0  so10 eco1/flow/final.def  (e1: the same)
   523935d987c6d5144592635255d34702  so10 eco1/flow/eco1.patch (e1: the same)

3 Sign-off
==========

Both sign-offs ran side by side from the same build. Both end SIGNOFF OPEN, with
the throughput goal as the one open item and every other check passed or
not applicable. The frozen block's record check compared its figures with
release 1.0's and found all 19 within 2%, and the ECO's run wrote its own
to ``runs/signoff.csv``. Each sign-off took 3 hours 50 minutes:

.. code-block:: text

   SIGNOFF OPEN truckee (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN truckee_eco1 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  goals        7 of 8 items passed, 0 s
           fail bench_rsp_flits_per_kcycle: 833 (at least 950) [open: ...]

The figures of the two configurations, from the sign-off's report:

=======================  =================  =================
Figure                   Frozen block       ECO
=======================  =================  =================
Synthesized cells        89,192             89,165
Placed cells             106,915            106,915
Setup, worst             21.2 ps            21.2 ps
Hold, worst              5.7 ps             5.7 ps
Static drop, worst rail  1.66%              1.66%
Power, workload at TT    223.1 mW           223.1 mW
Lines, branches covered  99.3%, 97.9%       99.3%, 97.9%
Mutants, all, control    96.7%, 85.0%       96.7%, 85.0%
Own bench alone          93.3%, 80.0%       93.3%, 80.0%
Bench figures            833, 14,207 ps,    833, 14,207 ps,
                         542, 529           542, 529
=======================  =================  =================

The ECO's synthesized netlist has 27 cells fewer than the frozen one, as run
so9's synthesis of the same RTL had. The frozen block's power differs
from run so8's 224.1 mW by 0.4% on the same layout. Its activity comes from
the bench's workload run, and the bench has changed since run so8 (the
drain of commit e313c63).

Setup and hold from the sign-off's own extraction are the same for the
frozen block and the ECO in every mode and corner, and equal run so8's.
The rerouted nets lie off the worst paths:

=========  ======  ============  ============  ============  ============
Mode       Corner  Setup, 1.0    Setup, 1.1    Hold, 1.0     Hold, 1.1
                   (ps)          (ps)          (ps)          (ps)
=========  ======  ============  ============  ============  ============
func       SS      21.2          21.2          21.5          21.5
func       TT      144.0         144.0         12.8          12.8
func       FF      206.8         206.8         7.0           7.0
shift      SS      214.5         214.5         21.5          21.5
shift      TT      277.5         277.5         12.8          12.8
shift      FF      313.0         313.0         7.0           7.0
capture    SS      21.2          21.2          21.5          21.5
capture    TT      144.0         144.0         12.8          12.8
capture    FF      206.8         206.8         5.7           5.7
=========  ======  ============  ============  ============  ============

The ECO's frozen check compared its final DEF with release 1.0's and found
every kept item unchanged:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 421 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=10

Equivalence proved the ECO's netlist equal to the synthesized patched RTL,
and the RTL check matched it with the patched RTL (241 of 67,774 compare
points, in the receivers' stage-1 CRC terms, rest on 20,000 random cycles,
as the command notes). The bench on the patched RTL gave release 1.0's
figures (833, 14,207 ps, 542 and 529).

The six own checks passed on both layouts, with release 1.0's figures. They
were run in the same checkout once both layouts and views were built, while
the sign-offs' last timing checks were still running, and ``make signoff``
ran them again at its end with the same results. ``make signoff`` exited 0
after 4 hours 10 minutes:

.. code-block:: text

   frozen block                         ECO 1
   occ-check              PASS          occ-check              PASS
   reset-check            PASS          reset-check            PASS
   scan-shift             PASS          scan-shift             PASS
   vt-share               PASS 4.08%    vt-share               PASS 4.08%
   floorplan-check-final  PASS          floorplan-check-final  PASS
   clock-report           PASS          clock-report           PASS

The ECO's clock report equals release 1.0's: at SS in func mode lclk has
327.6 ps of insertion and 45.0 ps of skew, cclk 308.0 ps and 22.9 ps, and in
shift sclk reaches the lclk and cclk trees in 335.0 and 314.5 ps.

4 Hand-off
==========

``make handoff`` and ``make handoff-check`` ran in the same checkout on the
ECO's database and its sign-off's parasitics. The read-back passed, with
the sign-off's slack in eight of the nine mode and corner pairs (capture
hold at FF 6.1 against 5.7 ps, as in release 1.0, because the views'
constraints name the reference registers chosen at SS). ``scripts/
release_diff.py`` compared the views with release 1.0's from run so8:

.. code-block:: text

   abstract: equal but for its comment lines; pins 2278 and 2278, 0 differ in shape or layer, 0 added
   timing model SS: 3342 and 3342 arcs, the same pins, related pins and types; 644 arcs with other values, largest change 0.01 ps
   timing model TT: 3342 and 3342 arcs, ...; 501 arcs with other values, largest change 0.01 ps
   timing model FF: 3342 and 3342 arcs, ...; 456 arcs with other values, largest change 0.01 ps
   netlist: 106935 and 106935 cells, 0 added, 0 removed, 0 of another master, 8 pins on another net
   gds: 1861982 and 1861992 placements in truckee, 78 gone, 88 new
     layer 20/0: 482504 shapes, 48 gone, 57 new
     layer 30/0: 406611 shapes, 48 gone, 46 new
     layer 40/0: 143098 shapes, 14 gone, 15 new
     layer 50/0: 97960 shapes, 2 gone, 6 new
     layer 60/0: 30888 shapes, 0 gone, 2 new
     layer 70/0: 11397 shapes, 0 gone, 1 new

The constraints equal release 1.0's but for their label, and 805 of the
110,206 nets of the parasitics carry another total capacitance.

5 Not checked
=============

The throughput goal stays open in both configurations with release 1.0's
figure and cause. Paths through the SRAMs rest on the kit's typical-only
SRAM views, and the DRC deck ran on the command's sample of windows. Under
the release bars the mutants count only the design's own bench, which at
this commit caught 93.3% and 80.0% in both configurations: the runs that
catch mutants 12 and 104 in that bench came after this commit and have not
run in a whole sign-off (README, section 2). The two sign-offs ran with 4 cores
each, so they kept at most eight of the machine's fifteen busy, and took
longer than the memory alone required.

Beside run so10, the gate simulation of the own bench's new checks was run
alone on the ECO's netlists (``--only gatesim`` of a configuration with the
runs registers and reset_link only, not committed). reset_link passed. The
registers run failed on the final netlist from every start, with 626
errors such as ``qd0_req header with LNG 15``: in scan shift the quadrant
outputs carry scan data, and the quadrant models took it as requests.
After commit 38f0dcf, in which a model with its checks off drops what it
takes, the registers run passed on the synthesized and final netlists.


.. ============================================================================
.. layout_p16.rst : runs p16 to p20, release 1.5 through the flow
.. ============================================================================

===========================================================
Runs p16 to p20: release 1.5's link groups through the flow
===========================================================

1 Purpose
=========

Runs p16 to p20 took each step of release 1.5's RTL through the layout flow
to the final database, in the build folder of the working checkout at eight
threads, to see whether the groups of IRTRY and INIT, the poll and the
receiver's changed framing close timing and keep the floorplan and scan
rules before the testbenches were brought to the new rule. The floorplan,
macro places, grid and flow are those of release 1.4. Each run took about
seven minutes from synthesis to the final database.

=====  ========  ======================================================
Run    Commit    RTL
=====  ========  ======================================================
p16    3192d7f   Groups of nine flits sent and counted, flits framed
                 alone not acted on
p17    0686a91   p16, the flit behind a failure not acted on, the poll
p18    e03afd1   p17 with a 50th scan port pair
p19    trial     p18, upper scan enable tree levels of BUFx12f, the
                 ECO's last limit repair at a slew margin of 20%
p20    4f3909b   p18, upper scan enable tree levels of BUFx12f
=====  ========  ======================================================

2 Figures
=========

The flow's figures at the final stage are given below: setup in func mode
at SS, and hold at FF in func and in shift mode.

=====  =======  ============  ============  =========  ===========  =====
Run    Cells    lclk setup    cclk setup    Hold FF    Hold FF,     DRC
                                            func       shift
=====  =======  ============  ============  =========  ===========  =====
p16    97,265   +25.1 ps      +14.1 ps      +7.3 ps    -4.1 ps      0
p17    n/a      +25.3 ps      +20.9 ps      +7.6 ps    +4.6 ps      0
p18    98,168   +20.3 ps      +18.6 ps      +7.8 ps    +6.2 ps      0
p19    98,206   +59.0 ps      +54.2 ps      +7.7 ps    +7.4 ps      0
p20    98,191   +59.0 ps      +54.2 ps      +7.7 ps    +7.4 ps      0
=====  =======  ============  ============  =========  ===========  =====

The cell count of p17 was not kept. Release 1.4's run so15 had 96,678 cells,
+27.8 ps and +34.0 ps of setup and +4.8 ps of hold in shift at FF.

3 Findings
==========

In p16 the ECO stage left shift mode at FF with +6.8 ps of hold, and the
final extraction read one path at -4.1 ps. The next two runs, with more RTL
changed, ended at +4.6 and +6.2 ps, so the flow's repair margin covers it
in those layouts; the path of p16 was not traced.

The own checks on p17 failed the scan rule: the lclk domain held 8,216
chained flops in 18 chains of 456 or 457, over the 450 of the specification.
Release 1.4 chained exactly 8,100 lclk flops, 18 full chains, so any new
lclk register needs a 19th chain. The groups' counters, the output repeats
and the poll add 29 flops a link. Commit e03afd1 gives the block a 50th
scan port pair. In p18 the stitching built 19 lclk chains of 432 or 433
flops, 30 cclk chains of 447 or 448 and the rclk chain, and the six own
checks passed: SLVT share 7.66% at the final stage, utilization 51.98%
against the frozen floorplan.

The sign-off command's checks lock, design, equiv, electrical, slack and
corners ran on p18 (lvs needs the GDS, which ``make final`` does not
write). Electrical failed on four pins at SS:

.. code-block:: text

   scan_en_tree_0_909/A   0.320000   0.334325   -0.014325 (VIOLATED)
   scan_en_tree_0_910/A   0.320000   0.334314   -0.014314 (VIOLATED)
   scan_en_tree_0_911/A   0.320000   0.334124   -0.014124 (VIOLATED)
   hold21067/A            0.320000   0.328133   -0.008133 (VIOLATED)

The first three hang on one net of the scan enable tree's second level, a
BUFx4 that drives 24 first-level buffers over 135 um, from the end of one
chain's stripe to the start of another. The tree is kept as built, so no
repair touches it. The flow's own report after the ECO showed one slew
violation, which went unread. Commit 4f3909b gives the levels above the
first a BUFx12f. Run p19 also raised the ECO's last limit repair from a
slew margin of 10% to 20%, for the hold buffer; its final database differed
from p20's by 15 cells, with the same SLVT share, and p20 keeps the 10% of
earlier releases. With the stronger tree the flow reports no limit
violation, and on p20 the sign-off's electrical, slack and lvs checks
passed (setup +39.0 ps, hold +6.8 ps), with its size, structure, crossings,
rtl, placement, grid, macros and parasitics checks.

Setup came out about 35 ps better than in p18, with no change in the timed
logic, and the SLVT share of the final layout rose from 7.66% to 15.57%.
After the clock tree p20 had 5,734 SLVT cells, and after routing 15,286: the routing stage's repair at global route took about
9,500 cells to SLVT in the new placement, for more setup slack than the
limit needs. The share stays within the 35% of the specification, and the
sign-off's standard-cell power of run so16 is 50.99 mW against at most
52.59 mW. The repair's choice was not traced further.

4 Outcome
=========

Release 1.5 closes timing in the flow with 54 ps of setup and 7 ps of hold
left, against 28 and 5 ps for release 1.4, keeps every floorplan rule with
the new scan ports and meets the slew limit in the sign-off's extraction.
Run so16 lays out the RTL and flow of commit 4f3909b from a clean checkout
of a later commit, whose other changes are to the testbenches, models and
documents, and signs it off whole (record ``signoff_so16.rst``).

.. ============================================================================
.. layout_p6.rst : the merged RTL taken to GDS
.. ============================================================================

===========================================
Run p6: merged RTL of commit 544a907 to GDS
===========================================

1 Run
=====

The RTL of commit 544a907 (the link units' new token rules, the crossbar
back at 11,614 cells and the blocked-link drop) was synthesized as run s4
and taken through every stage of the flow of commit d432be5 by ``make gds``
with 4 threads, at merge commit 1d47ab6. The first attempt stopped at the
flow's own gate on global route overflow:

.. code-block:: text

   Total          5998532       1694761           28.25%             3 /  0 /  8
   [INFO GRT-9011] Tightest area (174.4, 54.7) (176.7, 57.0) um: 122% of what detailed routing can fill; 1.7% of the die is above 100%.
   FLOW ERROR: global route overflow of 8, over 0

The 8 overflowed edges are single tracks on M2, M4 and M6 at four scattered
points (usage 23 of 22 and 9 of 8), with 28% of the routing resources in use,
so the run was repeated with the gate raised to 8 (``ROUTE_OVERFLOW_LIMIT``)
to see whether detailed routing clears them. It did.

2 Results
=========

The stage reports give the following. Setup is the worst of lclk and cclk at
SS in func mode, and hold the worst over func and shift at FF.

==============  ========  =========  ==========  ========  =====  ===========
Stage           Cells     Setup      Hold        Overflow  DRC    Utilization
==============  ========  =========  ==========  ========  =====  ===========
1_floorplan     85,477    n/a        n/a         n/a       n/a    51.95%
5_place         95,479    n/a        ideal       2         n/a    57.11%
6_cts           99,406    5.4        5.8         n/a       n/a    58.02%
7_route         102,001   35.2       5.2         8         16     58.39%
8_eco           104,104   35.2       -2.2        n/a       0      58.72%
10_final        104,104   35.2       -9.0        n/a       0      58.72%
==============  ========  =========  ==========  ========  =====  ===========

The die is 267.7 x 169.0 um. Antenna violations are 0, and the SLVT share is
4.12%. The 48 chains hold 7,447 lclk flops in 17, 12,772 cclk flops in 30 and
158 rclk flops in 1, the longest 439 flops, and all shift correctly in the
scan shift simulation. The clock report gives the following insertion delays
and skews in ps in func mode, the same in capture mode.

=====  =========  ====  =========  ====
Tree   Insertion  Skew  Insertion  Skew
       at SS      SS    at FF      FF
=====  =========  ====  =========  ====
lclk   332.2      53.7  199.5      30.9
cclk   317.0      46.8  186.5      26.4
rclk   373.4      1.4   218.1      1.7
=====  =========  ====  =========  ====

In shift mode sclk reaches the fast trees through the controllers 461.5 ps
(lclk) and 447.4 ps (cclk) after its pin at SS. The insertion limit is held
on lclk and cclk, which shift mode does not use.

3 Diagnosis
===========

Hold in shift mode at FF is left at -9.0 ps (TNS -134 ps) at the retry RAMs'
write data, as in run p4: the ECO repaired 1,196 hold endpoints and stopped
at the margin where more delay costs setup at SS. The cell count is 4% over
the specification's ceiling of 100,000: synthesis gives 85,477, and the
stages add about 18,600, of which hold repair is the largest share.

The project's floorplan and scan rule check, run on the final DEF, fails on
two rules that it passes at placement: 140 nets of the scan enable tree
drive more than 24 loads after repair, and 78 port registers of the link
transmitters (such as ``g_link[0].u_link_tx.tx_flit[120]``) stand outside
the south strip over their pins after the ECO's legalization.

4 Sign-off slack and electrical checks
======================================

The sign-off command's slack and electrical checks (run so3, with its own
extraction, in func, shift and capture at SS, TT and FF) gave the following:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 2828 s
           fail slew/func/SS: 1 pins over; worst hold21431/Y 0.3437 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst hold21431/Y 0.3437 ns (at most 0.32)
           fail slew/capture/SS: 1 pins over; worst hold21431/Y 0.3437 ns (at most 0.32)
   PASS  slack        54 of 54 items passed, 2832 s
   figures: period_ns=0.8888 setup_slack_ns=0.038245 hold_slack_ns=0.00697

Setup and hold are therefore met in all three modes at every corner by the
sign-off timing, with 38.2 ps of setup and 7.0 ps of hold to spare. The
flow's own hold figure of -9.0 ps in shift at FF comes from its estimate of
the parasitics, which the sign-off extraction does not repeat. One hold
buffer that the ECO added drives a slew of 344 ps against the limit of 320 ps
at SS. The whole sign-off was not run on this layout.

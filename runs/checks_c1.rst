.. ============================================================================
.. checks_c1.rst : first runs of the own checks on placed netlists
.. ============================================================================

====================================================
Run c1: scan shift, SLVT share, reset and controller
====================================================

1 Run
=====

The RTL checks ran on commit 851de7c. The layout at that commit stops in
global placement, where stitching finds 49 chains for 48 scan port pairs
(lclk 7,499 flops in 17 chains, cclk 13,882 in 31, rclk 158 in 1). The
netlist checks therefore ran on three layouts, listed below.

=====  ==============================================  ============  ======
Name   Sources                                         Stage         Chains
=====  ==============================================  ============  ======
A      851de7c with ``SCAN_CHAINS`` = 49               ``5_place``   49
B      d6d5bbb with ``SCAN_CHAINS`` = 49               ``6_cts``     49
C      Layout run in progress, 48 scan ports           ``6_cts``     48
=====  ==============================================  ============  ======

Layouts A and B were built in a copy outside the repository, with 2 threads
for synthesis and 4 for layout. Layout C was read from the build folder of
that run, copied before use.

2 Results
=========

The RTL checks gave the following.

================================  ======  ===============================================
Check                             Result  Figures
================================  ======  ===============================================
``make reset-check``              PASS    No unknown control output in 3,000 ns after
                                          reset, 212 link flits sent
``make reset-check-selftest``     PASS    The copy without the link reset fails
``make occ-check``                PASS    32 runs, pulses 2, 0, 2 in each, first pulse
                                          on the 5th fast edge at every phase
``make occ-check-selftest``       PASS    Three pulses, no synchronizer and a plain
                                          gate each fail
================================  ======  ===============================================

The scan shift loads every chain with its own pseudo-random sequence for the
longest chain plus 128 sclk cycles, and compares each output with its input
delayed by the traced length. The netlist checks gave the following.

======  ========================================  =============================  ==============================
Layout  Scan shift                                SLVT share                     Floorplan and scan rules
======  ========================================  =============================  ==============================
A       PASS, 49 chains of 158 to 448 flops,      4,290 of 103,630, 4.14%        9 passed
        21,539 of 21,569 scan flops, 17 s
B       PASS, same chains, 21 s                   5,797 of 113,905, 5.09%        Chain 31 reaches no scan output
C       PASS, 48 chains of 158 to 463 flops       5,646 of 110,064, 5.13%        30 chains over 450 flops
======  ========================================  =============================  ==============================

The synthesized netlist of 851de7c holds 2,581 SLVT cells of 94,663 (2.73%),
as the synthesis report gives. On layout B the clock report counts the same
5,797 of 113,905. The 30 scan flops outside the chains are the clock
controllers' own.

3 Diagnosis
===========

The chain count follows from the flop count, which grew with commit 7bdf4b0.
The cclk domain needs 31 chains of at most 450 flops, so the domains need 49
in all. Layout C keeps 48 ports by letting 30 cclk chains reach 462 and 463
flops, which the floorplan and scan rule check rejects. Either ``SCAN_CHAINS``
rises to 49 or more, or the cclk domain loses 382 flops.

The fault on layout B is in the rule check, not in the chain. Chain 31 passes
through the second stage of the cclk reset synchronizer, whose output drives
the reset buffer tree. The check searches at most 64 nets from each flop
output, and that tree exhausts the search before the next scan input is
found. The shift simulation on the same netlist passes chain 31 with all 129
compared bits. On layout A the next scan input sits on the synchronizer's
output net itself, and the check passes.

4 Failure cases
===============

Each check was seen to fail on a damaged input, as listed below.

================================  ===============================================
Case                              Outcome
================================  ===============================================
Chain 2 cut in mid-chain          Trace breaks after 220 flops, simulation gives
(``scan-shift-selftest``)         175 mismatches in 357 bits
Chains 0 and 1 swap tails         Both chains end on the other's output, 66
(``scan-shift-selftest``)         mismatches in 136 bits on each
``vt_share_over.v``               40% SLVT, exit 1
``vt_share_unknown.def``          A master of no flavour, exit 2
================================  ===============================================

The chain rules (one domain, at most 450 flops, no end on a synchronizer's
first stage) stand in the floorplan and scan rule check. On copies of layout
A it failed a chain joining lclk and cclk flops and a chain whose last flop
was renamed to a first stage.

5 Not checked
=============

No final layout existed, so ``make own-checks`` ran on layout B as its stage.
It gave 5 passed and 1 failed, the rule check as above, and the clock report
passed. The simulation has no cell delays, so shift hold and timing are left
to sign-off in shift mode. A swap of two flops within one chain keeps every length and
shifts correctly, so only a comparison with the stitching list would show it.
Capture is not simulated on the netlist.

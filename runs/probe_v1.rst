.. ============================================================================
.. probe_v1.rst : record of run v1, the bench at other random draws
.. ============================================================================

=====================================
Run v1: the bench at other seeds
=====================================

Sources: commit 0f9d142 (the RTL and testbench of commit 1aa97ff, release
1.4). ``make bench`` runs every bench run at the draw that the testbench
takes without a seed. This probe ran the same sources at other draws, to see
whether the runs reach the states they check whatever the random traffic.

Method
======

The bench's sources (``RTL_FILES``, the SRAM models, ``tb/sim_cells.sv`` and
the testbench files of ``tb/bench.mk``) were compiled by the cycle simulator
without its own optimization (``-O0``), and each run was started with
``+test=NAME +seed=N +period_ns=0.8888``. The ``+seed`` argument seeds the
testbench's random draw before any traffic (``start_models`` in
``tb/tb_truckee.sv``). Every run but cut_packets ran at seeds 1 to 10 (450
runs), and cut_packets at seeds 1 to 200. No file of the repository was
changed for it, and no target of the makefiles runs it. The seeds' logs were
read for the failing runs only; the four failures below were traced as far
as each paragraph says.

Result
======

=================  ==========  ========  ==========================================================
Run                Seeds       Passed    Failing seeds, first message
=================  ==========  ========  ==========================================================
43 other runs      1 to 10     430       none
reset_core         1 to 10     8         2 and 5: the first request after crst_n was offered at
                                         cclk edge 31, expected 32 to 35
retry_control      1 to 10     9         2: no CLEAR_ERROR on link 1 left right behind a one-flit
                                         data packet
cut_packets        1 to 200    192       6, 7, 52, 55, 60, 195 and 196: the pass-through packet
                                         cut by the cclk reset did not end poisoned on link 1;
                                         118: traffic did not drain in 20000 cycles, 3
                                         expectations open
=================  ==========  ========  ==========================================================

cut_packets, not poisoned on link 1
-----------------------------------

The run sends a 9-flit write from link 0 to link 1, stops it after five
flits, waits 60 lclk cycles and resets the cclk domain alone. It expects the
write to be cut through to link 1 by then, so that link 1's partner receives
a poisoned copy. At seed 6 the block's output on link 1 carried another
pass-through write and a stream of responses from 932 to 976 ns, and the cut
write, which link 0's partner began to send at about 912 ns, had not left when
crst_n fell at 971 ns; no copy reached link 1. Where the write waited (link
0's request buffer behind local requests, or the switch) was not traced. The
run's random traffic thus decides whether the run reaches the state that it
checks. The four-state simulator fails the same check at the testbench's
default draw, with link 1's transmitter idle at the reset, and release 1.3's
testbench passes there on the same RTL; both fit a draw-dependent departure
of the write. The run is kept as it is.

cut_packets, seed 118
---------------------

The three open expectations are a write from link 1 to quadrant 2 with its
response, sent by link 1's partner at 979 ns, and a 9-flit write from link
1 to cube 4 (link 0), sent at 986 ns. crst_n was low from 967 to 999 ns.
The block takes no flit into its request buffer while the cclk domain is in
reset (interface datasheet, section 8, the table of first transfers), so
both were lost, as the datasheet allows. The testbench's task
``reset_core_alone``, unlike the reset of the run reset_core, does not
excuse packets sent while the reset is low (the scoreboard's ``lose_new``),
and so it expects them. This is a fault of the testbench. The runs
response_order, config_kept and core_write_head use the same task and can
fail the same way at other draws; none did at seeds 1 to 10.

reset_core, seeds 2 and 5
-------------------------

Both seeds fail at the same simulated time (3,949,493 ps), so at the same
phase of lclk against cclk, where the first request reaches a quadrant port
at cclk edge 31 after crst_n; the interface datasheet, section 8, gives the
32nd to 35th, never earlier. The other eight seeds give 32 or 33. In the
testbench the simulator's 1 ps steps make lclk's period 888 ps against
cclk's 800 ps, so at some phases an lclk edge falls 2 ps before a cclk edge,
and a crossing without cell delays then takes a cycle less than one with
any clock-to-output delay. Whether that is the cause, or the datasheet's
range is one edge too late, was not traced.

retry_control, seed 2
---------------------

The run moves a 16-byte write one cycle later in each of 48 trials so that,
in some trials, its one-flit response leaves just ahead of the CLEAR_ERROR
that answers the partner's retry request, and it fails when no trial did.
At seed 2 none did, so the run did not reach the case that it was written
for, and says so.

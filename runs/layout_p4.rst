.. ============================================================================
.. layout_p4.rst : second pass to GDS, shift mode timed in the flow
.. ============================================================================

=================================================
Run p4: second pass to GDS, with the shift mode
=================================================

1 Run
=====

The netlist of run p2 was taken through every stage by ``make gds`` with 4
threads, at commit c53e56a. The fixes of run p3's record were in: names of
their own for the stitching's nets, scan port buffers kept from repair,
placement that looks at trial routes, the rclk tree delayed for shift, and
timing in func and shift at SS and FF from the tree on.

2 Results
=========

The stage reports give the following. Setup is the worst of lclk and cclk
at SS in func mode, and hold the worst over both modes at FF. Slacks before
the tree are with ideal clocks.

==============  ========  =========  ==========  ========  =====  ==========
Stage           Cells     Setup      Hold        Overflow  DRC    Area (um2)
==============  ========  =========  ==========  ========  =====  ==========
4_place_global  104,294   -201.5     ideal       n/a       n/a    25,953
5_place         105,731   -70.2      ideal       0         n/a    26,024
6_cts           109,981   5.7        5.1         n/a       n/a    26,480
7_route         112,894   25.1       -2.1        0         3      26,665
8_eco           115,093   25.1       -3.8        n/a       0      26,810
10_final        115,093   25.1       -5.0        n/a       0      26,810
==============  ========  =========  ==========  ========  =====  ==========

The placement had no overflow at any stage, so detailed routing started from
a clean global route. The router again left 3 violations at a mask pin of
link 3's reorder RAM. The first ECO route moved them to another net of the
same macro, and the added rounds cleared them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.

The rclk tree took 11 delay buffers at its root:

.. code-block:: text

   rclk tree: 11 delay buffers, shift arrival 387.4 ps against 374.4 ps at shift_SS

The clock report gives the following insertion delays and skews in ps, the
same in func and capture. In shift the fast trees come 116 to 129 ps later.

=====  ======  =========  ====  =========  ====
Tree   Mode    Insertion  Skew  Insertion  Skew
               at SS      SS    at FF      FF
=====  ======  =========  ====  =========  ====
lclk   func    334.9      60.0  204.1      39.7
cclk   func    322.2      42.9  190.9      23.3
lclk   shift   463.9      60.0  275.8      39.7
cclk   shift   450.8      42.9  262.5      23.3
rclk   shift   416.8      1.7   243.0      1.5
=====  ======  =========  ====  =========  ====

Utilization is 59.03%, with 17,072 um2 of cells, and 5.9% of the cells
(6,811) are SLVT.

3 Diagnosis
===========

The hold left in shift at FF (-5.0 ps, -64.8 ps in all) is at the retry
RAMs' write data, whose hold time is 50 ps. The SRAM clock pins are the latest
sinks of each fast tree, about 40 ps after the registers that feed them,
because each hangs one buffer below the level that feeds the leaf buffers and
at the end of up to 40 um of wire. Hold repair in the ECO stage stopped at
the margin on these paths (RSZ-0064), since more delay there costs setup of
the same pins at SS.

The cell count (115,093) is 15% over the specification's ceiling of 100,000.
Synthesis gives 94,683, port buffers and scan add about 3,400, the trees
1,200, and hold repair about 9,000, mostly ahead of flop data pins at FF.

4 Fix that follows
==================

The SRAM clock buffers are to be fed from one level higher, so that the
macros are clocked no later than their registers. That also gives the retry
RAM's read, a single-cycle path, the time that its write data loses.

5 Sign-off so2
==============

The whole sign-off ran on this layout with 6 cores. Every setup and hold
check passed in the three modes at SS, TT and FF (54 of 54 items), as did
parasitics, corners, routing, DRC (all 84,660 markers in rules that stock
blocks break too), LVS, grid, placement, macros, power, equivalence and the
gate-level simulation. The lines of the layout's misses are below.

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 2607 s
           fail slew/func/SS: 1 pins over; worst hold24844/Y 0.363 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed, 2692 s
           fail drop/VDD: 3.2853 % (at most 2), 23 mV at
           g_link[3].u_req_buffer.u_ram.g_half[0].u_ram (240.844, 87.36)
           fail drop/VSS: 2.9353 % (at most 2), 20.5 mV at
           g_link[3].u_req_buffer.u_ram.g_half[0].u_ram (240.844, 87.36)

The drop's current map shows each register file fed by one M5 strap of each
net, the core's, at 2.1 to 2.5 mA through each of its vias onto M6. The
cells a few um from the worst RAM read 5 mV of drop, so the rest lies
between the grid and the macro's thin M4 bars. Both misses are taken up in
run p7. The other misses (unread inputs, crossings without an entry, the
rtl check on 16 crossbar registers, mutants) are not the layout's and stand
in the pending list.

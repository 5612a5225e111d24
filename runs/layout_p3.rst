.. ============================================================================
.. layout_p3.rst : first pass to GDS and its sign-off
.. ============================================================================

==============================================
Run p3 and sign-off so1: first pass to GDS
==============================================

1 Run
=====

The netlist of run p2 was taken to GDS with 8 threads, with the macros placed
by pin track, the delay cells free for hold, port buffers, and the new ECO
stage between routing and fill. The sources are those that became commits
6a3abd5 to 0cb3827, before the fixes that this record gives. The whole
sign-off then ran on the routed design with 4 cores, in 62 minutes.

2 Route
=======

Port buffers added after global placement were legalized into the full
south rows, and the global route overflowed by 3 near x = 169 um on the south
edge. Added ahead of global placement, they left 2 edges over, each by one
track of the reserve with tracks free (GRT-9010). With 15% kept on M4 and 5%
on M6 in place of 20% and 10%, one edge remained, on M6 over the stack of
link 1 at (94.3, 89.8) um, where a VSS strap leaves 6 tracks for 7 nets:

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:6 usage:7 congestion:1
     bbox = (94.0500, 89.4900) - (94.6200, 90.0600) on Layer -

Detailed routing was started from that route, with the overflow limit raised
to 1 for this run alone. It left 3 violations on one net, a tie cell to a
mask pin of the reorder RAM of link 3, where the router took the M5 track
inside the macro. The ECO stage added 18 buffers for slew and capacitance and
449 hold buffers, routed that net afresh, and left no violation.

3 Results
=========

The final stage and the clock report give the following, with the func
constraints and the flow's own extraction.

=============================  ==============  ==============
Figure                         SS              FF
=============================  ==============  ==============
lclk setup WNS (ps)            35.8            331.0
cclk setup WNS (ps)            19.7            207.2
Hold WNS (ps)                  20.7            7.4
lclk insertion, skew (ps)      334.2, 61.7     202.6, 40.4
cclk insertion, skew (ps)      327.3, 48.1     195.3, 28.6
=============================  ==============  ==============

The block had 113,052 cells, 17,019 um2 of cells and 58.91% utilization,
with 12,156 SLVT cells (10.75%). Router and antenna checks found nothing.
The latest sinks of both fast trees were SRAM clock pins, about 60 ps after
the earliest registers at SS.

4 Sign-off so1
==============

The sign-off's lines for the checks that failed are below.

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 60 s
           error run: yosys exited with 1: .../layout/final.v:585460: ERROR:
           Failed to detect width for identifier \scan_out_buffer_0!
   FAIL  parasitics   0 of 3 items passed, 2515 s
           fail SS: 661 of 116225 loaded nets have no or partial parasitics
   FAIL  electrical   18 of 19 items passed, 2515 s
           fail port_buffers: 32 ports meet logic with no buffer or pad between:
           scan_in[10], scan_in[11], scan_in[12], scan_in[13], scan_in[22] and 27 more
   FAIL  slack        48 of 54 items passed, 2527 s
           fail hold/shift/SS: -0.18761 ns (at least 0),
           u_reg_port.u_core_channel.state[1]$_DFFE_PP_/QN to
           u_reg_port.u_core_domain.u_request_sync.stage1$_DFF_P_/D;
           67 of 44911 endpoints miss, by 10.07 ns in all
           fail output_hold/shift/SS: -0.09372 ns (at least 0),
           u_reg_port.link_reset_seen$_DFF_P_/QN to scan_out[47];
           34 of 1129 endpoints miss, by 2.548 ns in all

The same name error stopped structure, crossings, equivalence, power, drop
and the gate-level simulation. Lock, size, design, grid, placement, LVS,
bench, coverage, macros, corners and routing passed. In func mode the setup
slack was 23 ps at SS and the hold slack 6.5 ps at FF, so the flow's own
figures were within 13 ps of sign-off's.

5 Diagnosis and fixes
=====================

The stitching gave an instance and its output net the same name (scan port
buffers, the scan_en tree and the scan ties, 661 in all), which a netlist
cannot hold. The nets now have names of their own.

Setup repair took out 32 of the scan_in buffers, which were made by hand and
gained nothing for timing. They are now kept untouched.

In shift every register takes sclk. The sclk tree reaches the rclk select at
60 ps and the cclk controller at 166 ps, and the rclk tree is about 300 ps
shorter than the fast trees, so rclk registers launched into cclk and lclk
registers 300 ps early. The flow timed only func, where these paths are
crossings without a hold check. Buffers at the rclk root now delay that tree
until its mean shift arrival at SS meets the fast trees', and the tree,
route and ECO stages repair hold in func and shift together at SS and FF.

The route was started with one edge over, which the route stage refuses. The
placement now looks at trial routes.

6 Not checked
=============

No drop, power or equivalence figure exists for this run, and DRC was still
running when the figures above were taken.

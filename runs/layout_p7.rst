.. ============================================================================
.. layout_p7.rst : macro straps for the drop, kept scan_en tree
.. ============================================================================

==================================================
Run p7: macro straps against the drop at the RAMs
==================================================

1 Run
=====

The netlist of run p2 was taken from the grid to GDS with 2 threads, in a
folder of its own while the sign-off of run p4 ran, at commit ba1b17e. It
holds every fix of run p5 and three more: the macros' own M5 straps at a
quarter of the core's pitch, joined to their M4 bars and to the core's M6
straps, the scan_en tree kept as built, and a repair of slew and capacitance
after the ECO stage's hold buffers.

2 Route
=======

The global route of the routing stage left one edge over, at the same place
as in run p3, on M6 over the request RAM of link 1:

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:4 usage:5 congestion:1
     bbox = (93.4800, 89.4900) - (94.0500, 90.0600) on Layer -

The pair of M6 straps that passes there, with the new M5 to M6 vias of the
macro grid, leaves 4 tracks in that gcell where the global router wants 5.
Only M6 crosses the stacks horizontally. The route stage refused it, and the
routing was then started with the overflow limit raised to 1 for this run
alone. The detailed route ended with no violation, and the ECO stage needed
no second route.

3 Results
=========

The stage reports give the following. Setup is at SS in func mode, hold the
worst of both modes at FF.

==============  ========  ==========  =========  ========  =====  ==========
Stage           Cells     lclk, cclk  Hold       Overflow  DRC    Area (um2)
                          setup (ps)  (ps)
==============  ========  ==========  =========  ========  =====  ==========
5_place         105,736   ideal       ideal      0         n/a    26,025
6_cts           109,386   21.7, 20.3  5.2        n/a       n/a    26,458
7_route         112,748   44.7, 32.5  -1.0       1         0      26,737
8_eco           115,229   40.3, 15.4  6.1        n/a       0      26,884
==============  ========  ==========  =========  ========  =====  ==========

Utilization is 59.19%. The worst setup path outside the lclk and cclk
groups reads -0.9 ps after the ECO stage, against 0.1 ps in run p5 and
5.2 ps in run p4. The rclk tree took 10 delay buffers and the SRAM clock
buffers were raised by 51 levels.

4 Sign-off
==========

A run of the sign-off's slack, electrical and drop checks alone was started
on this layout with 2 cores while the whole sign-off of run p4 still ran.
By the end of the session it had timed func at SS and FF and shift at SS,
and had not reached the drop. Its slacks so far are below, in ps.

======  ======  =====  =====
Mode    Corner  Setup  Hold
======  ======  =====  =====
func    SS      3.2    20.8
func    FF      186.6  6.9
shift   SS      213.3  20.8
======  ======  =====  =====

The worst setup path is the bounded crossing from lclk's register snapshot
into rclk's read data (400 ps, without clock latency), which the flow read
at -0.9 ps. Whether the macros' straps bring the drop within 2% is not yet
known, so the drop rows stay in the pending list.

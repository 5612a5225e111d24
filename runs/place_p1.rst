.. ============================================================================
.. place_p1.rst : first placement of the whole block
.. ============================================================================

=====================================
Run p1: first placement, TAGS 32
=====================================

1 Run
=====

Sources at commit 0903517 (TAGS 32, 48 scan chains), synthesized and taken
through the five layout stages with 8 threads: floorplan, power grid, taps and
scan swap, global placement with scan stitching, then repair and detailed
placement with a global route. Figures are at the slow corner with ideal
clocks, 5% derates and the specified uncertainty.

2 Results
=========

The stage reports (``build/flow/reports``) give the following.

===========================  ===============================
Figure                       Value
===========================  ===============================
Core                         256.3 x 160.4 um, 41,103 um2
Utilization at floorplan     51.93%
Utilization placed           57.16%
Placed cells, without taps   86,356
lclk WNS / TNS               -7.1 / -15.4 ps
cclk WNS / TNS               -22.7 / -49.9 ps
rclk, sclk                   met
Crossing bounds (400 ps)     -152.3 ps worst, 8 endpoints listed
Hold, ideal clocks           -6.6 ps
Global route overflow        218
Scan chains                  42 (lclk 14, cclk 27, rclk 1)
===========================  ===============================

The worst bounded path, from the report:

.. code-block:: text

   g_link[3].u_link_tx.stage_term[11]/D   required 359.78   actual 512.11   -152.32
   Startpoint: g_link[3].u_link_tx.u_pass_fifo.store[0][86] (cclk)
   Endpoint:   g_link[3].u_link_tx.stage_term[11] (lclk)

3 Diagnosis
===========

Both fast clocks are within 3% of their periods. The crossing bound fails on
one path only, the pass-through FIFO's read: its flit store (written on cclk)
feeds the read multiplexer and the CRC terms of the transmitter inside the
400 ps bound. The overflow lies along the south edge near x = 159 um, in the
horizontal direction, on the quadrant request nets and link 2's receive nets:
the quadrant port registers sit with the crossbar, and their nets run along
the edge to pins between the link ports.

4 Fix that follows
==================

A register after the FIFO's read multiplexer, so that the crossing is flop to
flop. The quadrant port registers are to be placed over their own pins in the
south strip, as the floorplan plan intends. The congestion map image was not
made in this run; only the congestion report was read.

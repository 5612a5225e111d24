.. ============================================================================
.. route_p2.rst : first route, macro pins against the M5 tracks
.. ============================================================================

===========================================
Run p2: first route of the RTL at 7bdf4b0
===========================================

1 Run
=====

The RTL at commit 7bdf4b0 was synthesized (94,683 cells, 21,569 registers,
23,410 um2) and taken with 8 threads through the unchecked layout stages of
the flow branch: floorplan, grid, taps and scan swap, global placement with
stitching, placement, clock trees with repair at SS and FF, and routing. The
synthesis estimate of the layout missed cclk by 123 ps and lclk by 46 ps.

2 Results
=========

The stage reports give the following, at SS with the func constraints.

=============================  ===========  ===========  ===========
Figure                         5_place      6_cts        7_route
=============================  ===========  ===========  ===========
Cells, without taps            103,727      113,192      113,192
lclk WNS (ps)                  17.2         3.2          n/a
cclk WNS (ps)                  -74.3        19.3         n/a
Hold WNS at FF (ps)            ideal        5.4          n/a
Global route overflow          0            n/a          0
Router violations              n/a          n/a          1,060
=============================  ===========  ===========  ===========

The router ended with this line, and the extraction then stopped on the
shorts, so no routed timing exists.

.. code-block:: text

   [WARNING DRT-9910] 1060 violations are left after 4 rounds; this layout does not close.

The violations by kind and layer were M4 spacing (493), M4 shorts (217), M4
end-of-line rules (239), M5 (76) and vias V4 and V5 (21). All but four lay at
x = 179.28 and 236.68 um, which are the pin edges of the register file stacks
of links 2 and 3, from y = 100 to 170 um:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:g_link\[2\].u_rsp_return._1125_ net:VSS
     bbox = (179.3150, 102.3840) - (179.3280, 102.4320) on Layer M4

3 Diagnosis
===========

The register files' pins are 24 nm squares on M4 at the macro's edge. The
east stacks stand unmirrored with their pins at their west edge, and both
edges lay on an M5 track (x = 179.28 and 236.68 um against tracks at
0.012 + 0.048 n). The router dropped its vias onto the pins there, and each
via's M4 end reached past the pin into the macro, against the macro's M4
supply bars and obstruction. The west stacks and all four retry RAMs had an
M5 track 8 to 16 nm outside the pin edge and routed clean. Hold repair added
6,958 buffers, mostly three BUFx2 in a row ahead of flop inputs at FF, which
put the cell count 13% above the specification's ceiling of 100,000.

4 Fix that follows
==================

Each macro is placed so that an M5 track passes 12 nm outside its pin edge,
which the floorplan check holds. The delay cells HB1 to HB4 are freed for hold
repair. Every switching port gets a buffer, which the sign-off asks for.

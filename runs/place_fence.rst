.. ============================================================================
.. place_fence.rst : crossbar fence against free placement
.. ============================================================================

============================================
Run p0: crossbar fenced in the centre column
============================================

1 Cause
=======

The floorplan plan puts the crossbar and allocator in a central column about
40 um wide, which its eight input and eight output buses enter from both
sides. The first trial placements tried that column as an exclusive region
and compared it with free placement, on the same netlist, floorplan and grid.

2 Results
=========

Both placements were judged after global placement and a global route, at the
slow corner with ideal clocks.

==============================  ========  ==============  ==============
Placement                       Overflow  lclk WNS (ps)   cclk WNS (ps)
==============================  ========  ==============  ==============
Crossbar fenced in the column   2,206     -115            -141
Free placement                  168       -64             -45
==============================  ========  ==============  ==============

3 Diagnosis
===========

The congestion map of the fenced run was not kept, so the cause below is
reasoned from the figures and not read from the map. The fence holds about
10,000 crossbar cells in a 40 um column, at about twice the density of the
rest, and all sixteen buses must turn into it. The layout picture of the free
placement shows the crossbar settled between the link columns, nearer the
south strip where the quadrant ports are, and wider than 40 um.

4 Decision
==========

No fence is used. The crossbar is left to the placer between the link
columns, and the macros, pins and controller regions alone carry the
floorplan. These were trial runs on an earlier netlist (TAGS 64), so the
figures compare the two placements and are not the block's figures.

.. ============================================================================
.. eco1_e1.rst : first run of the receiver ECO on release 1.0
.. ============================================================================

===================================================
Run e1: the receiver's timeout fix as an ECO
===================================================

1 Change
========

Release 1.0's receiver keeps its idle timeout armed after a failed packet,
while it frames each flit alone (review row R30), and link unit case 13
fails on it at wire delays of 30 and 70 cycles. The fix adds one term to
the open packet condition of ``rtl/link_rx.sv``:

.. code-block:: text

   -    mid_packet = !at_header;
   +    mid_packet = !at_header && !seeking_clear;

The fix is ``eco/link_rx_timeout.patch``. ``make eco1`` applies it to a
copy of the frozen RTL in ``build/eco1/rtl``, synthesizes the copy with
release 1.0's script and settings, finds the patch and runs the ECO stage
on release 1.0's final database.

2 Patch
=======

The patch script simulates the routed frozen netlist and the new netlist
from the same 2,048 random states of registers, inputs and macro outputs,
with the scan enables held low. 393 register data pins differ, all in the
four receivers, and all behind the changed condition:

=========================  ======  ==================================
Registers                  Pins    Through
=========================  ======  ==================================
stage2_flit                283     the filler select (fill_now)
idle_count                 32      the idle count's update
remaining, fill_left       32      the timeout
stage2 command and flags   32      the filler select
idle_reached               4       the idle count's update
at_header, absorbing       8       the timeout
at_last                    2       the timeout
=========================  ======  ==================================

The script then takes the gates that the registers of the changed
statement (``at_header`` and ``seeking_clear``) drive in the new netlist,
within two levels, and finds each gate's function, or its complement, in
the same receiver of the frozen netlist. It moves one gate input at a time
behind those registers onto such a net, keeping the move that mends the
most changed pins and breaks none, until every changed pin matches.

Every receiver of the frozen netlist already computes the new condition,
an AND2 of the two registers' inverted outputs, for its header decision. So
the patch adds no cell. It moves the inputs that read the old condition,
the timeout's and the idle count's, onto that AND2 or onto its inverter:

======  =======================================  ====================  ===========
Link    Gate input moved                         From                  To
======  =======================================  ====================  ===========
0       ``_3013_/A`` (INV), ``_3815_/B`` (AND3)   at_header QN          AND2 output
1       ``_3187_/A`` (NOR2)                      at_header, inverted   AND2, inverted
1       ``remap12553/B`` (AND3)                  at_header QN          AND2 output
2       ``_3129_/A`` (INV), ``remap13346/A``      at_header QN          AND2 output
        (AND3)
3       ``_3044_/A`` (INV), ``_3256_/B`` (AND3)   at_header QN          AND2 output
======  =======================================  ====================  ===========

The gates named ``remap*`` come from the layout's repair and carry no
receiver in their names. The script's report is
``build/eco1/flow/reports/eco1.patch.rpt``.

3 Layout
========

``flow/eco1.tcl`` read release 1.0's ``final.odb`` from a copy of run so8's
build, moved the eight inputs, removed the wiring of the ten nets whose pins
changed (the old and the new net of each move, and the inverter net of
link 1) and routed them again incrementally. The detailed route ended with
no violation in its first pass. No cell was placed, so fill was not
touched. The stage took about a minute after the patch.

.. code-block:: text

   Cells added: 0
   Cells removed: 0
   Cells resized: 0
   Cells moved: 0
   Nets rerouted: 10
   Router DRC violations: 0

The flow's own extraction gives the same worst slack by clock before and
after the ECO, to 0.1 ps, in every mode and corner that the stage reports:

==========  =========  ==========  ==========  ==========  ==========
Clock       Corner     Setup       Setup       Hold        Hold
                       before      after       before      after
==========  =========  ==========  ==========  ==========  ==========
lclk        SS         34.2        34.2        21.5        21.5
cclk        SS         33.9        33.9        22.4        22.4
lclk        FF         314.6       314.6       7.1         7.1
cclk        FF         215.6       215.6       7.8         7.8
shift       SS         223.2       223.2       21.0        21.0
shift       FF         317.5       317.5       3.8         3.8
==========  =========  ==========  ==========  ==========  ==========

The picture shows link 0's two rerouted nets drawn over its cells (``make
eco1-picture``, from run so10's database, which is this one).

.. image:: ../doc/figures/eco1_region_so10.png
   :width: 500

4 Checks
========

A partial sign-off of the ECO's configuration (``--only
lock,frozen,equiv,structure``) passed. The frozen check found every kept
item unchanged against release 1.0's final DEF, and equivalence proved the
ECO's netlist equal to the synthesized patched RTL:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  frozen       7 of 7 items passed, 319 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=10

``make eco1-own-checks`` passed all six own checks on the ECO's database,
with the clock report of release 1.0 (lclk at SS: insertion 327.6 ps, skew
45.0 ps), and ``make eco1-unit-link`` passed link unit case 13 with the
rest at all four wire delays.

5 Not checked here
==================

The random simulation finds the changed pins but proves nothing. The proof
is the sign-off's equivalence check, which passed. The registers of the
changed statement are named by hand in ``eco/eco1.mk``. A change whose new
functions are not found in the frozen netlist would need new cells, which
the stage can place beside their pins, but that branch has not run on this
design. The whole sign-off of the ECO is run so10.

.. ============================================================================
.. layout_p15.rst : run p15, the link and routing mends laid out
.. ============================================================================

===================================================
Run p15: release 1.3's first mends through the flow
===================================================

1 Purpose
=========

Run p15 took the RTL of commit 3726307 through the layout flow to GDS, to
see whether the mends of release 1.3 close timing before the last of them
were written. It holds the link mends for control packets of one flit, the
link kept up through a re-initialization, the retry request after a failed
packet of one flit, hold after an answer, the closure at a re-initialization
and the two checks on a raised LNG, with the found flit still acted on, and
the request buffer's single configuration copy and CORE_STATUS during the
drain. Synthesis gave lclk 28 to 41 ps short of its estimate against 11 ps
for release 1.2, so the question was whether placement and repair recover
it. The flow ran at eight threads in a build folder of its own.

2 Floorplan stop
================

The floorplan stage stopped at once:

.. code-block:: text

   Region strip_lnk0_tx   128 cells, 50 % of (18.4 2.2) (34.8 6.8)
   FLOW ERROR: no port of qd0_req has a register of its own

Each output register of a quadrant request queue drives its port through an
inverter, and its hold path back to its own D input now runs through an
AND2 into an AO21 (``u_xbar.u_request.g_quad[0].u_queue._0781_``) where
release 1.2's synthesis had one cell. The floorplan's test that an output
register drives only its port allowed one gate on that hold path, so every
queue register failed it and the strip of ``qd0_req`` had no register. The
RTL of the crossbar did not change; synthesis maps the enable differently in
the changed netlist. Commit 968fd30 lets the test follow up to two gates back
into the register, after which the stage placed 2,056 port registers in 16
regions, as before.

3 Figures
=========

The flow's own figures at each stage are given below, setup in func mode at
SS and hold in func mode at FF.

===========  =======  ============  ============  =========  ========  =====
Stage        Cells    lclk setup    cclk setup    Hold FF    Overflow  DRC
===========  =======  ============  ============  =========  ========  =====
Floorplan    77,630   -19.3 ps      -43.6 ps      n/a        n/a       n/a
Clock tree   89,679   +20.6 ps      +30.3 ps      n/a        0         n/a
Route        92,461   +27.0 ps      +30.3 ps      +4.8 ps    0         0
Final        94,807   +27.0 ps      +30.3 ps      +7.3 ps    0         0
===========  =======  ============  ============  =========  ========  =====

The run took 12 minutes from synthesis to GDS. The project's six own checks
passed on its final layout, the clock report now from the routed extraction
(``final.spef``): lclk 277.1 ps of insertion and 33.7 ps of skew at SS in
func mode, cclk 288.9 and 45.4 ps, and 283.7 and 295.5 ps through the
controllers in shift. The SLVT share was 7.24%.

4 Outcome
=========

Placement and repair recover the synthesis estimate, and the lclk paths
close with 27 ps at SS. The last mends (the found flit discarded, the
replay's pass and no INIT before a closure, with the LNG checks registered a
stage earlier) followed in commits 193c3af to a866468, and run so12 lays
them out from a clean checkout. The sign-off command was not run on p15.

.. ============================================================================
.. integration.rst : hand-off views, pins, budgets, resets, test and power
.. ============================================================================

=============================
Truckee-LSW integration notes
=============================

1 Design
========

Truckee-LSW is delivered as one hard block, ``truckee``, 267.84 x 169.02 um,
for the base die of the memory cube. It holds about 107,000 placed cells and
20 SRAM macros, routes its signals on M2 to M7 and carries its own power grid
up to M9, where the chip's bumps land. Its four links face the PCS and its
four quadrant ports face the quadrant controllers, all on the south edge. The
register port, clocks, resets and test pins are on the north edge.

The figures in this datasheet are those of run so7, the layout of the RTL
and layout flow of commit b55bb39 and its whole sign-off, unless another run
is named. They hold for release 1.1 as well, whose views and read-back in
run so10 gave the same slack in every mode and corner (section 7). Release
1.2 (run so11) has a new layout: its clocks, power, drop and the changes of
its views are given in sections 3.1, 6 and 8, and its read-back in run so11
gave the sign-off's slack in every mode and corner, 0.3 ps off at most. Run so7's layout is that of run so6 (commit 7241a72), byte for
byte, and run so8, the release run of release 1.0 from a clean checkout,
gave that layout and the views below again. The block is not signed off:
its sign-off ends SIGNOFF OPEN with the throughput goal as the one open
item, and SIGNOFF FAIL on that item under the release bars (README, section
2). Every timing figure that passes through an SRAM rests on the kit's
typical-only SRAM views, derated by 10% at every corner in the block's own
timing, and is an estimate.

``make handoff`` writes the views below into ``build/handoff``, all from the
final database of one run. ``HANDOFF_SOURCE`` names a folder that holds
another run's ``final.odb``, ``final.def``, ``final.v`` and ``final.gds``,
and ``HANDOFF_LABEL`` the run that the headers name.

========================  ===========================================================
File                      Contents
========================  ===========================================================
``truckee.gds``           Layout of the block, cells and macros merged
``truckee.lef``           Abstract: size, pins on their layers, obstructions, supply
                          straps
``truckee_SS.lib``        Timing model at SS (0.63 V, 100 C), func mode
``truckee_TT.lib``        Timing model at TT (0.70 V, 25 C), func mode
``truckee_FF.lib``        Timing model at FF (0.77 V, 0 C), func mode
``truckee.v``             Gate netlist, without fill and tap cells
``truckee_SS.spef``       Parasitics for SS, and likewise for TT and FF
``truckee_func.sdc``      Constraints of func mode, and likewise shift and capture
========================  ===========================================================

Each timing model is written in a session with only its own corner loaded,
from the func constraints without the port drivers, so that neither the slow
corner's delays nor the slow library's clock driver enter a faster view. Each
file's header names the run, corner, mode, constraints and SRAM views that it
rests on, and every timing model is marked as an estimate. The parasitics are
the sign-off's own extraction when ``build/signoff`` holds it, and must then
be that of the same layout. Otherwise the block is extracted afresh with the
kit's rules, without the sign-off's via resistances, which the header then
says. On the layout of run so7 such an extraction gave 18.4 ps of setup and 21.5 ps of
hold in func mode at SS, against 21.2 and 21.5 ps from the sign-off's. The
kit's extraction rules have a single corner, so the three SPEF files hold
the same values.

2 Pins
======

2.1 South edge
--------------

The 2,084 flit pins stand on the south edge in the order of the table below,
west to east. Within each port the bits run from bit 0 in the west to the
highest bit in the east, followed by the port's valid and ready pins.
Counting from the west, even pins are on M5 and odd pins on M7, so that
neighbours are on different layers. The mean pitch is 0.126 um. Each pin is
on a track of its layer, so successive M5 pins are 0.240 or 0.288 um apart
and successive M7 pins 0.192 or 0.256 um. An M5 pin is 0.024 um wide and
0.084 um deep, an M7 pin 0.032 um wide and 0.070 um deep.

============  ==============================================  =======  ========  ========
Port          Pins, west to east                              Pins     From x    To x
                                                                       (um)      (um)
============  ==============================================  =======  ========  ========
Link 0 in     ``lnk0_rx_flit[0..127]``, ``lnk0_rx_valid``     129      2.220     18.396
Link 0 out    ``lnk0_tx_flit[0..127]``, ``lnk0_tx_valid``     129      18.512    34.704
Quad 0 req    ``qd0_req_flit[0..127]``, ``qd0_req_valid``,    130      34.860    51.152
              ``qd0_req_ready``
Quad 0 rsp    ``qd0_rsp_flit[0..127]``, ``qd0_rsp_valid``,    133      51.276    67.980
              ``qd0_rsp_ready[0..3]``
Link 1 in     ``lnk1_rx_flit[0..127]``, ``lnk1_rx_valid``     129      68.112    84.304
Link 1 out    ``lnk1_tx_flit[0..127]``, ``lnk1_tx_valid``     129      84.396    100.620
Quad 1 req    ``qd1_req_flit[0..127]``, ``qd1_req_valid``,    130      100.752   117.036
              ``qd1_req_ready``
Quad 1 rsp    ``qd1_rsp_flit[0..127]``, ``qd1_rsp_valid``,    133      117.136   133.840
              ``qd1_rsp_ready[0..3]``
Link 2 in     ``lnk2_rx_flit[0..127]``, ``lnk2_rx_valid``     129      133.980   150.156
Link 2 out    ``lnk2_tx_flit[0..127]``, ``lnk2_tx_valid``     129      150.288   166.480
Quad 2 req    ``qd2_req_flit[0..127]``, ``qd2_req_valid``,    130      166.620   182.928
              ``qd2_req_ready``
Quad 2 rsp    ``qd2_rsp_flit[0..127]``, ``qd2_rsp_valid``,    133      183.036   199.740
              ``qd2_rsp_ready[0..3]``
Link 3 in     ``lnk3_rx_flit[0..127]``, ``lnk3_rx_valid``     129      199.888   216.080
Link 3 out    ``lnk3_tx_flit[0..127]``, ``lnk3_tx_valid``     129      216.156   232.380
Quad 3 req    ``qd3_req_flit[0..127]``, ``qd3_req_valid``,    130      232.464   248.796
              ``qd3_req_ready``
Quad 3 rsp    ``qd3_rsp_flit[0..127]``, ``qd3_rsp_valid``,    133      248.912   265.616
              ``qd3_rsp_ready[0..3]``
============  ==============================================  =======  ========  ========

The x positions are pin centres from the block's lower left corner. Every
south pin must abut the row of PCS and quadrant controllers along the TSV
array. Link N's pins face the PCS of link N and quadrant N's pins face
quadrant controller N, each partner with its pins at the same x positions and
in the same order, so that each wire runs straight south on its pin's layer.
The port budgets in section 3.2 leave no room for a wire that jogs across
its neighbours.

2.2 North edge
--------------

In run so16 the 194 pins of the north edge lie between x = 98.268 and
177.808 um, at a mean pitch of 0.412 um, alternating between M5 and M7 from ``reg_req`` on M5.
Their order, west to east, is given below. None of them abuts a fixed
partner, but the clock pins stand over the clock controllers, and a clock
wire that reaches them from afar adds to the insertion delay of section 3.1.

=====================================  ======  ==========  ==========
Pins, west to east                     Pins    From x      To x
                                               (um)        (um)
=====================================  ======  ==========  ==========
``reg_req``, ``reg_wr``                2       98.268      98.640
``reg_addr[0..15]``                    16      99.084      105.232
``reg_wdata[0..31]``                   32      105.660     118.480
``reg_ack``                            1       118.860     118.860
``reg_rdata[0..31]``                   32      119.312     132.060
``rclk``, ``rrst_n``, ``lrst_n``       3       132.496     133.328
``lclk``, ``cclk``, ``crst_n``         3       133.692     134.556
``sclk``, ``scan_mode``, ``scan_en``   3       134.928     135.760
``occ_lclk_en``, ``occ_cclk_en``       2       136.188     136.592
``scan_in[0..49]``                     50      137.004     157.200
``scan_out[0..49]``                    50      157.644     177.808
=====================================  ======  ==========  ==========

2.3 Supplies
------------

``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide and running the
full height of the core (y = 2.151 to 166.869 um). Straps alternate between
the nets every 4 um, so each net has a strap every 8 um, 33 of each. The
abstract closes M1 to M7 over the whole block and M8 under the grid's
horizontal straps (37.7% of the area), and leaves M8 between the straps and
M9 between the supply pins to the chip.

3 Timing
========

3.1 Clocks
----------

The block's timing was closed with the clocks below. The uncertainty stands
for the jitter of each source and for any error of the chip's distribution
up to the block's pin, so the chip must deliver each clock within it.

=====  ==========  ======================  ============  ============  ================
Clock  Period      Source                  Setup         Hold          Insertion, SS
                                           uncertainty   uncertainty   and FF (ps)
=====  ==========  ======================  ============  ============  ================
lclk   888.8 ps    Link PLL through the    30 ps         8 ps          302.3, 202.2
                   PCS
cclk   800 ps      Memory PLL              30 ps         8 ps          270.3, 175.7
rclk   10 ns       Register clock          200 ps        8 ps          232.3, 140.6
sclk   10 ns       Chip test controller    200 ps        8 ps          309.1, 206.7
=====  ==========  ======================  ============  ============  ================

Insertion is from the pin to the latest register, from the clock report of
release 1.2's final layout (runs p14 and so11). Release 1.1 gave 327.6,
308.0, 272.8 and 335.0 ps at SS. The sclk figures are those of shift mode, where
sclk reaches the lclk tree through its controller, and are within the
specification's 350 ps limit. lclk, cclk, rclk and sclk are mutually
asynchronous, and the block needs no phase relation between any two of them.
Every path between them ends in a synchronizer or is data qualified by one,
and is bounded inside the block at 400 ps without clock latency, with hold
cut. A flat chip timing run must keep those bounds and must not time the
crossings as synchronous paths.

3.2 Port budgets
----------------

The port budgets below are the delays outside the block, counted from the
mean clock arrival at the block's port registers. An input budget is the
latest arrival at the pin after that clock edge, and an output budget is the
time that the partner needs before the next edge. The minimum on every port
is 0 ps, so an input must not change before that mean arrival, and no
output of the block changes before it.

==================  =====  ==========  ==========
Interface           Clock  Input       Output
==================  =====  ==========  ==========
Links               lclk   400 ps      360 ps
Quadrant ports      cclk   360 ps      320 ps
Register port       rclk   5 ns        5 ns
==================  =====  ==========  ==========

The mean clock arrival at the port registers is given below for each
corner, read back from the hand-off netlist and parasitics (section 3.3). The
partner's registers should be clocked at the same arrival, so that the
budgets apply as they stand.

=================  =====  =========  =========  =========  ================
Port registers     Clock  SS (ps)    TT (ps)    FF (ps)    Spread at SS
                                                           (ps)
=================  =====  =========  =========  =========  ================
Link inputs        lclk   270.0      202.5      166.0      267.8 to 273.4
Link outputs       lclk   270.3      202.8      166.2      265.8 to 302.9
Quadrant inputs    cclk   266.6      198.8      161.9      261.3 to 271.7
Quadrant outputs   cclk   266.1      198.3      161.4      261.4 to 270.5
Register inputs    rclk   252.3      186.4      148.4      251.9 to 252.6
Register outputs   rclk   252.2      186.2      148.3      251.8 to 252.5
=================  =====  =========  =========  =========  ================

The constraints name, for each clock, the one register whose arrival lies
nearest the mean of all its registers (``-reference_pin``), so that the
budgets follow the layout. The hand-off constraints name the register
chosen at SS.

Each input was timed as driven by ``BUFx4_ASAP7_75t_R`` and each output as
loaded with 5 fF. Every switching port has a buffer of its own inside the
block, mostly ``HB1xp67_ASAP7_75t_R`` at its pin, so a data input presents
0.5 to 3.8 fF at SS. The buffers of ``qd0_rsp_valid`` and ``qd3_rsp_valid``
are placed about 73 and 49 um along the edge from their pins, and these two
inputs present 13.9 and 7.4 fF. ``scan_en`` presents 24.9 fF and
``scan_mode`` 4.9 fF, since they reach the scan enable tree and the clock
selects.

3.3 Read-back of the views
--------------------------

``make handoff-check`` reads the views back as a chip team would, and fails
if any figure is off. OpenROAD reads the technology, the cells, the abstract
and all three timing models, builds a small top with the block as a macro at
(19.2, 19.2) um, and checks the size, each pin's layer, shape and place
against the routed DEF, the obstructions over every macro, the supply
straps, the pins of each timing model, and that each output's arrival falls
from SS to TT to FF. KLayout reads the GDS and checks its outline and that
every pin has its shape and label on its layer (M5, M7 and M9 on datatype
251, labels on datatype 2). OpenSTA reads the netlist with each corner's
parasitics and each mode's constraints, one session for each of the nine,
and its worst setup and hold must be within 5 ps of the sign-off's own
(``HANDOFF_SIGNOFF`` names the sign-off's timing folder). The same sessions give the clock
arrivals of section 3.2 and the test pin figures of the clock controller
datasheet, section 2. ``make handoff-check-selftest`` runs the check on
copies with a pin moved by one M7 pitch, the SS and FF models swapped, the
shift constraints given as func and a GDS of the outline alone, and passes
only if each copy fails on its own fault.

The read-back was run on the views of run so7, with the sign-off's timing of
run so7 as its reference, and passes. It gave the same figures on the views
of run so8 against that run's sign-off. Its slack against the sign-off's is
given below, in ps.

=======  ======  =========  =========  =========  =========
Mode     Corner  Setup      Setup,     Hold       Hold,
                            sign-off              sign-off
=======  ======  =========  =========  =========  =========
func     SS      21.2       21.2       21.5       21.5
func     TT      144.0      144.0      12.8       12.8
func     FF      206.8      206.8      7.0        7.0
shift    SS      214.5      214.5      21.5       21.5
shift    TT      277.5      277.5      12.8       12.8
shift    FF      313.0      313.0      7.0        7.0
capture  SS      21.2       21.2       21.5       21.5
capture  TT      144.0      144.0      12.8       12.8
capture  FF      206.8      206.8      6.1        5.7
=======  ======  =========  =========  =========  =========

Two figures differ from the sign-off's or the netlist's.

- Hold in capture mode at FF is 0.4 ps better than the sign-off's. The
  hand-off constraints name the reference registers chosen at SS, while the
  sign-off chooses them again at each corner. At FF the worst hold path is
  the input ``reg_wdata[14]``, which capture mode times on sclk and which
  counts from that register.
- The timing models give each output 19 to 42 ps earlier than the netlist
  does, as listed below. The models are written without the port drivers
  and without derates, while the netlist's constraints put a
  ``BUFx4_ASAP7_75t_R`` on each clock pin and derate cells and wires by 5%.
  At the chip the real clock driver and the chip's derate take their place.

=================  ======  ===========  ===========  ==========
Outputs            Corner  Netlist      Timing       Model less
                           (ps)         model (ps)   netlist
=================  ======  ===========  ===========  ==========
Links              SS      620.3        578.6        -41.7
Links              TT      433.3        405.0        -28.3
Links              FF      331.1        309.8        -21.3
Quadrant ports     SS      612.6        571.0        -41.6
Quadrant ports     TT      430.4        402.3        -28.1
Quadrant ports     FF      332.7        311.3        -21.4
Register port      SS      549.5        510.7        -38.8
Register port      TT      376.8        351.0        -25.8
Register port      FF      280.0        261.0        -19.0
=================  ======  ===========  ===========  ==========

The figures are the latest arrival at any pin of the interface, from the
clock's edge at its pin. The abstract matched the routed layout in size
(267.840 x 169.020 um), in all 2,276 signal pins (2,084 south, 192 north),
in 33 M9 straps of each supply and over all 20 macros, and the GDS in its
outline and in the shape and label of every pin.

4 Resets
========

Each domain has its own active-low reset, which may be asserted at any time
and is released through a two-stage synchronizer in its own domain. The
registers have synchronous resets, so the domain's clock must run while its
reset is low, and a reset must stay low for at least three cycles of its own
clock to reach every register. Each reset is carried into the other domains,
and the ports behind a crossing stay closed until both sides are out of
reset, so the three resets can be released in any order and at any time.

===========  =====  ========================================================
Reset        Clock  Chip's part
===========  =====  ========================================================
``lrst_n``   lclk   The link partners re-initialize with the block after
                    it. It must last longer than a link round trip
                    (interface datasheet, section 4.6).
``crst_n``   cclk   The quadrant controllers must be reset by the same
                    signal, at the same time, because a cclk reset of the
                    block loses every outstanding request and response.
``rrst_n``   rclk   None beyond the register host's own reset.
===========  =====  ========================================================

The reset pins are bounded at 400 ps to their synchronizers and need no
timing to any clock at the chip. After a test, the chip must assert all
three resets before the block is used (clock controller datasheet, section
4.4). The outcome of a reset of one domain alone is stated in the interface
datasheet, section 8.

5 Test
======

All registers are scan flops except the 30 of the two clock controllers.
The 50 chains each stay within one domain, and chain N runs from
``scan_in[N]`` to ``scan_out[N]``, as listed below for the layout of run
so16. ASAP7's scan flops have an inverting output, so a chain with an odd
number of flops delivers the complement of what was shifted in.

============  ======  ======  ==============  ===========================
Chains        Domain  Chains  Flops each      Inverted
============  ======  ======  ==============  ===========================
0 to 18       lclk    19      432 or 433      2, 4, 7, 9, 11, 14, 16, 18
                                              (433 flops)
19 to 48      cclk    30      447 or 448      19, 24, 29, 34, 39, 44
                                              (447 flops)
49            rclk    1       163             yes
============  ======  ======  ==============  ===========================

The chains hold 8,216 lclk, 13,434 cclk and 163 rclk flops. A full load
takes 448 sclk cycles, 4.48 us at 10 ns.

The chip test controller drives ``sclk``, ``scan_mode``, ``scan_en``,
``occ_lclk_en`` and ``occ_cclk_en`` directly, and the link and memory PLLs
must keep lclk and cclk running in every capture that pulses them. The
pins, their timing to sclk and the sequences of each mode are given in the
clock controller datasheet, and ``constraints/test_controller.sdc`` holds
the same timing for the test controller's side.

6 Power
=======

The drop analysis feeds the grid from bumps on a 40 um pitch for each net,
the two nets offset by half a pitch in x and y. Each bump has a 16 um pad
centred between two M9 straps of its net, and is modelled as five feed
points along each of those straps under the pad (``flow/power_sources.tcl``,
written to ``signoff/truckee.power.toml``). The bump centres of run so7 in
block coordinates are listed below. The chip's bumps must stand at these
places for the block's drop analysis to apply.

=====  =====  =======================================  ======================
Net    Bumps  x (um)                                   y (um)
=====  =====  =======================================  ======================
VDD    28     12.16, 52.16, 92.16, 132.16, 172.16,     20, 60, 100, 140
              212.16, 252.16
VSS    24     32.16, 72.16, 112.16, 152.16, 192.16,    40, 80, 120, 160
              232.16
=====  =====  =======================================  ======================

The power and drop figures of release 1.2 (run so11) are below. The drop
was computed at TT, 0.70 V, with the workload's power, and counts from the
feed points, so the bumps and everything above them come on top.

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
Workload power, TT                     209 mW, about 300 mA for each rail,
                                       of which 47.9 mW in the standard cells
Current per bump                       10.7 mA on VDD, 12.4 mA on VSS, mean
SRAM power                             3 mW for each of 4 retry RAMs and 2 mW
                                       for each of 16 two-clock register
                                       files, 44 mW in all
Static drop, VDD                       1.51% (10.5 mV), at a clock buffer at
                                       (83.0, 107.2) um
Static drop, VSS                       1.46% (10.2 mV), at a macro clock buffer
                                       at (94.5, 67.0) um
Block's share of the drop budget       2% of each rail
=====================================  ==========================================

The drops of the levels add, so the chip's drop budget for each rail is
shared between the block and the levels above it. The block uses 1.51 of
its 2 points on VDD and 1.46 on VSS, which leaves 0.49 and 0.54 points of
that share unused. The bumps, the package and the board must fit in what
the chip's budget leaves after the block's 2%, or after its 1.51% and
1.46% if the chip takes the measured figures.

7 Changes in release 1.1
========================

Release 1.1 is release 1.0's routed block with one functional ECO, the
receiver fix of review row R30 (specification, section 9.3). The RTL of
release 1.0 stays frozen, and ``make`` rebuilds its database byte for byte
(run so10 gave run so8's final DEF and database again). The ECO moves eight
gate inputs, two in each link receiver, onto nets that the frozen netlist
already holds, and reroutes the ten nets whose pins changed. No cell is
added, removed, resized or moved (run records e1 and so10).

``make handoff-diff HANDOFF_BEFORE=...`` compares the views of two releases
(``scripts/release_diff.py``). For the chip, release 1.1 differs from
release 1.0 as follows.

=====================  ==========================================================
View                   Change from release 1.0
=====================  ==========================================================
Abstract, pins         None: the LEF equals release 1.0's but for its comment
                       lines, with the same 2,278 pins on the same layers and
                       shapes, and the same size and obstructions
Timing models          The same 3,342 arcs in each model, with the same pins,
                       related pins and types. At SS 644 arcs carry other
                       values, at TT 501 and at FF 456, each by 0.01 ps at
                       most
Netlist                The same 106,935 cells with the same masters, and eight
                       gate inputs on other nets: ``_3013_/A`` and
                       ``_3815_/B`` of link 0, ``_3187_/A`` and
                       ``remap12553/B`` of link 1, ``_3129_/A`` and
                       ``remap13346/A`` of link 2, ``_3044_/A`` and
                       ``_3256_/B`` of link 3, each under the link's
                       ``g_link[N].u_link_rx`` but the two ``remap`` cells
Parasitics             805 of 110,206 nets carry another total capacitance,
                       the ten rerouted nets and, through their coupling,
                       nets near them
Constraints            Unchanged but for the label line
GDS                    The same cell placements, and the wiring of the ten
                       rerouted nets only, in the top cell: 88 via placements
                       and 127 shapes on M2 to M7 in place of 78 and 112
=====================  ==========================================================

The block's ports behave as section 4.5 of the interface datasheet gives
for release 1.1. A chip that was closed with release 1.0's views needs no
new floorplan or routing at the block's edge, and its timing with the new
models moves by 0.01 ps at most.

8 Changes in release 1.2
========================

Release 1.2 keeps the block's ports, pin order and places, outline, clocks,
modes and port budgets. It changes the following for the chip.

- Power. Clock gates on the pass-through FIFO's words and the tag table's
  slots, 160 in all, stop the clocks of 6,912 flops while those banks do not
  load. The standard cells take 47.87 mW at TT in the workload run against
  release 1.1's 61.87 mW, and the block 91.87 mW with the SRAMs at the
  statement of work's figures, against 105.87 mW (section 6).
- The receiver fix of release 1.1's ECO is now in the RTL, so the block's
  ports behave as section 4.5 of the interface datasheet gives for release
  1.1.
- The layout is new: every cell is placed and routed afresh, and the clock
  trees are of SLVT cells, with less insertion (section 3.1).
- The scan chains keep their ports, domains and lengths, with the flops of
  each gate together in their chain. ``scan_en`` also reaches the gates'
  test enables, so every flop shifts in shift mode.

``make handoff-diff HANDOFF_BEFORE=...`` compares the views with release
1.1's, built by ``make handoff`` in a checkout of commit 86614d7:

.. code-block:: text

   abstract: equal but for its comment lines; pins 2278 and 2278, 0 differ in shape or layer, 0 added
   timing model SS: 3342 and 3342 arcs, the same pins, related pins and types; 4472 arcs with other values, largest change 933.10 ps at scan_out[4] from lclk (rising_edge)
   timing model TT: 3342 and 3342 arcs, the same pins, related pins and types; 4472 arcs with other values, largest change 498.94 ps at scan_out[23] from cclk (rising_edge)
   timing model FF: 3342 and 3342 arcs, the same pins, related pins and types; 4472 arcs with other values, largest change 385.17 ps at scan_out[7] from lclk (rising_edge)
   netlist: 106935 and 93596 cells, 29644 added, 42983 removed, 36727 of another master, 285730 pins on another net
   gds: 1861992 and 1792095 placements in truckee, 1577380 gone, 1507483 new

The largest changes are on the scan outputs, which follow the new chain
order, and in the output tables at their largest loads (536 ps at SS for
``reg_rdata[6]``). A chip closed with release 1.1's views needs no new
floorplan or routing at the block's edge, and its timing must be run again
with the new models.

9 Changes in release 1.3
========================

Release 1.3 keeps the block's ports, pin order and places, outline, clocks,
modes, port budgets and power grid. It mends defects that a top-level test
from the interface datasheet found at the ports, and changes the link rules
where the rule itself was at fault. A link partner or host must follow the
changed rules of the interface datasheet, section 4.

- A packet is a link control packet only when it is one flit long.
- A data header whose LNG is greater than the free entries of the request
  buffer fails at once, and a flit inside an open packet that is itself a
  valid packet of one flit fails that packet and is discarded. A packet whose
  data holds such a flit therefore costs one replay.
- An end that leaves INIT wait on an answer enters hold, and sends no data
  until it hears its partner. The last acknowledged pointer is FF after
  initialization.
- The retry request follows a failed packet of one flit at once, and repeats
  515 cycles after it left.
- LINK_STATUS bit 17 and the routing of packets to a link stay set through a
  re-initialization that a START_RETRY starts, so packets wait for the
  exchange instead of being dropped.
- Every header is routed by one configuration value, and CORE_STATUS counts
  the tags owed while a link drains after an lclk reset.

The layout is new, from the changed RTL, with the same floorplan, macro
places and grid (run so12, commit b0cea37, rebuilt byte for byte in run
so13 from commit ce560b9). On its routed extraction at SS in func mode the
lclk tree has 275.1 ps of insertion and 24.4 ps of skew and the cclk tree
278.3 and 33.7 ps, and sclk reaches them in 280.5 and 284.0 ps in shift.
Run so13 built release 1.3's views from that layout, and ``make
handoff-check`` read them back with the sign-off's slack in every mode and
corner, 0.9 ps off at most (hold in capture at FF). The table below gives
the read-back's slack of release 1.3 in ps.

=========  ======  =======  ======
Mode       Corner  Setup    Hold
=========  ======  =======  ======
func       SS      21.5     20.0
func       TT      147.8    13.2
func       FF      214.6    7.5
shift      SS      219.0    20.0
shift      TT      281.2    13.2
shift      FF      315.0    7.5
capture    SS      21.5     20.0
capture    TT      147.8    13.2
capture    FF      214.6    7.1
=========  ======  =======  ======

The other figures of sections 2 to 8 are those of release 1.2. The views
were not compared with release 1.2's by ``make handoff-diff``.

10 Changes in release 1.4
=========================

Release 1.4 keeps the block's ports, pin order and places, outline, clocks,
modes, port budgets and power grid. It changes one link rule, the one-flit
check of the interface datasheet, section 4.3, which a link partner or host
must follow at its own receiver too.

- After a flit inside an open packet that is itself a valid packet of one
  flit fails that packet, the receiver follows the failed packet to its last
  flit by its LNG and acts on none of its rest.
- Only when that packet's CRC and FRP hold does the receiver keep the places
  of every such flit in it, with the header's CMD, LNG, TAG, SLID and CUB.
  The replay, a packet at the same base with the same five fields, passes
  the check at those places. Legal data holding such flits therefore costs
  one replay however many it holds.

The layout is new, from the changed RTL, with the same floorplan, macro
places and grid (run so14, commit 1aa97ff). Run so15 rebuilt the same final
database from commit 0f9d142 and signed it off whole. Both runs built
release 1.4's views from that layout, and ``make handoff-check`` read them
back with the sign-off's slack in every mode and corner, 1.8 ps off at most
(setup in func and capture at FF), with the same figures in both. The table
below gives the read-back's slack of release 1.4 in ps, from run so15.

=========  ======  =======  ======
Mode       Corner  Setup    Hold
=========  ======  =======  ======
func       SS      28.0     20.2
func       TT      152.2    13.0
func       FF      216.1    7.2
shift      SS      218.9    20.2
shift      TT      281.1    13.0
shift      FF      314.8    7.2
capture    SS      28.0     20.2
capture    TT      152.2    13.0
capture    FF      216.1    7.2
=========  ======  =======  ======

The views were not compared with release 1.3's by ``make handoff-diff``.

11 Changes in release 1.5
=========================

Release 1.5 keeps the block's outline, clocks, modes, port budgets and power
grid. It changes the link rules of the interface datasheet, sections 4.3 to
4.5, which a link partner or host must follow at both of its ends, and adds
a 50th scan port pair.

- Every IRTRY and INIT is sent as a group of nine identical flits, back to
  back. A receiver takes one only at the ninth flit of a run of flits that
  each read as a one-flit IRTRY or INIT with a good CRC. Data cannot form
  such a run, so a data flit that reads as a link control packet is never
  taken as one.
- PRET, TRET and the RRP and RTC of other packets are taken only from
  packets framed by their header, never while the receiver frames each flit
  alone, nor from the flit behind a failed packet.
- While its first retry request waits for the read side, an end polls its
  partner with an IRTRY group with no flag every 64 cycles, and the partner
  answers each with an IRTRY group with ANSWER set (tail bit 90), which
  carries its RRP and RTC.
- ``scan_in`` and ``scan_out`` have 50 bits. Chain 49 is the rclk chain, and
  the north pins keep their order at a pitch of 0.412 um (sections 2.2 and
  5).

The layout is new, from the changed RTL, with the same floorplan, macro
places and grid, and the scan enable tree's upper levels of BUFx12f (run
so16, commit 5645e17). Run so16 built release 1.5's views from that layout,
and ``make handoff-check`` read them back with the sign-off's slack in every
mode and corner, 0.9 ps off at most (hold in capture at FF). The table below
gives the read-back's slack of release 1.5 in ps.

=========  ======  =======  ======
Mode       Corner  Setup    Hold
=========  ======  =======  ======
func       SS      39.0     20.7
func       TT      148.6    12.3
func       FF      209.9    7.7
shift      SS      220.5    20.7
shift      TT      283.5    12.3
shift      FF      314.8    7.7
capture    SS      39.0     20.7
capture    TT      148.6    12.3
capture    FF      209.9    7.7
=========  ======  =======  ======

``make handoff-diff`` compared the views with release 1.4's of run so15.
The abstract has 2,280 pins against 2,278, the two new scan pins added and
186 north pins moved along the edge. Each timing model has 3,344 arcs
against 3,342, and 4,466 arcs changed value; the largest changes, up to
1,028 ps at SS, are on ``scan_out`` bits, whose chains now end on other
registers. The netlist has 98,211 cells against 96,698, and the GDS is a new
layout.

12 What the views leave out
===========================

The views do not model the following.

- The timing models are of func mode only. Shift and capture are given by
  their constraints, for flat timing with the netlist.
- The timing model's arcs count from the clock pins, with the block's own
  insertion inside. The budgets of section 3.2 count from the mean arrival
  at the port registers instead, so at the chip an input budget of B on
  lclk is an input delay of B plus that arrival from the lclk pin.
- The timing models leave out exceptions that name ``-to`` or
  ``-through`` points, so the false path to ``scan_out`` is timed in them.
  They give ``crst_n``, ``lrst_n``, ``rrst_n``, ``scan_in`` and the capture
  enables setup arcs from their 400 ps bounds, which the chip should not
  time against a clock, and ``scan_en`` and ``scan_mode`` no arcs at all,
  since func mode holds them low.
- The timing models carry no derate. The block was closed with 5% on cells
  and wires and 10% on the SRAMs, so the chip should derate the models'
  arcs as it derates its own cells.
- Every figure through an SRAM rests on the kit's typical-only views.
- The parasitics are of one extraction corner, and their coupling
  capacitance was timed as grounded. No view carries crosstalk, dynamic
  drop or current density, and the kit has no current limits.
- The abstract carries no antenna figures for its pins. Nets of the chip
  that end on a block pin are not protected by it.

The following was not checked: the GDS beyond its outline and pins (it is a
copy of the layout's own, which passed the sign-off's DRC and LVS), the
block abutted against the PCS and quadrant controller rows, the drop with
the chip's own bumps and package, and the timing models against the netlist
inside a chip's flat timing. ``scan_en`` is held by case analysis in every mode, so
its way to the flops is not timed by the sign-off and was measured by the
read-back instead (clock controller datasheet, section 2).

.. ============================================================================
.. clock_controller.rst : clock controller pins and test sequences
.. ============================================================================

======================================
Truckee-LSW clock controller datasheet
======================================

1 Design
========

Each of lclk and cclk enters the block through its own clock controller, and
the controller's output is the root of that clock's tree. A controller holds
two clock gates and an OR cell. One gate passes the fast clock, the other
passes sclk, and a gate opens only after the other has closed, so the output
never carries a shortened pulse. The clock path from the pin is one gate and
the OR cell, which keeps the insertion delay short.

In func mode the fast gate is open. In shift mode the sclk gate is open. In
capture mode both are closed until ``scan_en`` falls. The controller then
synchronizes that fall to the fast clock and, if its ``occ_*_en`` pin is high,
opens the fast gate for exactly two cycles, which gives one launch and one
capture pulse at full rate.

rclk has no controller. Its registers take sclk whenever ``scan_mode`` is
high, through a static select, so in capture mode they take every sclk
rising edge.

The sclk gate's enable comes straight from ``scan_mode`` and ``scan_en``, and
the clock gate samples it while sclk is low. The fast side learns of the
same pins through a two-stage synchronizer on the fast clock. Both sides
therefore act on a pin change only if it comes while sclk is low, which is
the one timing rule that the test controller must keep (section 6).

2 Pins
======

The test pins are listed below with the clock that each is timed to. Setup
and hold count from the sclk rising edge at the block's ``sclk`` pin. They
apply to every pin that the test controller drives, the synchronized
capture enables included, so that every change falls in the low half of
sclk.

==================  =========  ==============  ==========  ==========  ====================
Pin                 Direction  Timed to        Setup       Hold        Constraint in the
                                                                       block
==================  =========  ==============  ==========  ==========  ====================
``sclk``            in         own edges       none        none        every mode, 10 ns
``scan_mode``       in         sclk            1.0 ns      5.5 ns      held by case
                                                                       analysis
``scan_en``         in         sclk            2.0 ns      5.5 ns      held by case
                                                                       analysis
``occ_lclk_en``     in         synchronized    1.0 ns      5.5 ns      400 ps to the
                               to lclk                                 synchronizer
``occ_cclk_en``     in         synchronized    1.0 ns      5.5 ns      400 ps to the
                               to cclk                                 synchronizer
``scan_in[49:0]``   in         sclk            1.0 ns      5.5 ns      sclk in shift, 400
                                                                       ps in func and
                                                                       capture
``scan_out[49:0]``  out        sclk            1.0 ns      0.2 ns      sclk in shift, not
                                                                       read otherwise
==================  =========  ==============  ==========  ==========  ====================

For ``scan_out`` the two figures are the latest and the earliest change
after the sclk rising edge at the pin. The read-back of run so7 gives 0.21 ns
(FF) to 0.79 ns (SS), so the test controller samples it at the next edge.

Inside the block ``scan_in``, ``scan_en`` and ``scan_mode`` are constrained
to change between 5.0 ns and 9.0 ns after the sclk rising edge as it reaches
the registers (``constraints/test_ports.sdc``). In shift mode sclk reaches
the chain registers 0.17 ns (FF) to 0.29 ns (SS) after the pin on average,
so a change between 5.5 ns and 9.0 ns after the edge at the pin lies inside
that window at every corner. ``constraints/test_controller.sdc`` holds the
figures of the table as budgets for the test controller's own ports.

Every mode holds ``scan_mode`` and ``scan_en`` constant by case analysis, so
the sign-off does not time them. ``scan_en`` reaches the scan enables of all
flops 0.16 ns (FF) to 0.88 ns (SS) after its pin, through a buffer tree of
three levels. A rise at 9.0 ns would reach the last scan enable only about
110 ps ahead of its setup at SS, with the 200 ps uncertainty counted, so
``scan_en`` takes a setup of 2.0 ns. A fall reaches every flop long before
the first capture pulse, which comes at least four fast periods later.

lclk and cclk come from the link and memory PLLs and must run in func mode and
in every capture that pulses them. The controllers never stop or start them.

3 Modes
=======

The clocks that the registers of each domain receive are given below for each
mode. ``scan_mode`` low with ``scan_en`` high acts as func mode.

=======  =============  ===========  ===========================  ===========================  ============
Mode     ``scan_mode``  ``scan_en``  lclk registers               cclk registers               rclk registers
=======  =============  ===========  ===========================  ===========================  ============
func     0              0            lclk                         cclk                         rclk
shift    1              1            sclk                         sclk                         sclk
capture  1              0            two lclk pulses if           two cclk pulses if           sclk
                                     ``occ_lclk_en``, else none   ``occ_cclk_en``, else none
=======  =============  ===========  ===========================  ===========================  ============

4 Sequences
===========

Every pin change below is made while sclk is low, within the window of
section 2. Cycles are counted in rising edges of the clock named, the first
edge after the change being edge 1. A change that falls close to a fast
edge can be seen one fast edge later, which the ranges allow for.

4.1 Entering test mode
----------------------

The sequence from func mode to the first shift edge is given below.

====  ========================================  ==========================================
Step  Test controller                           Block
====  ========================================  ==========================================
1     Runs sclk for 2 cycles or more with       The sclk side's synchronizer learns that
      ``scan_mode`` low, after power-up         the fast gates are open
2     Raises ``scan_mode``, ``scan_en`` low     Fast gates pass their last pulse on fast
                                                edge 3 (or 4) and then stay closed
3     Waits 3 sclk cycles                       The sclk gates are enabled 2 sclk edges
                                                after the fast gates have closed
4     Raises ``scan_en``                        The next sclk edge is the first shift
                                                edge
====  ========================================  ==========================================

If ``scan_mode`` and ``scan_en`` rise together, the first two or three sclk
edges do not reach the lclk and cclk registers, although they reach the rclk
registers.

4.2 Shift
---------

With ``scan_mode`` and ``scan_en`` high, every sclk rising edge clocks every
register of the block. A full load or unload takes 447 sclk cycles, the
length of the longest chain (integration notes, section 5). ``scan_in``
changes after each edge, and ``scan_out`` is sampled at the next edge.
``occ_lclk_en`` and ``occ_cclk_en`` are set for the next capture during the
shift, at least one sclk cycle before ``scan_en`` falls.

4.3 Capture
-----------

A capture of each domain takes the steps below, the shift edges before and
after it included. In each, ``scan_en`` falls after the last shift edge and
rises again one sclk cycle later. The sclk gates close at once, so the sclk
edge in between does not reach the lclk and cclk registers.

=======  ======================  ============================================  ==========
Domain   Enables                 Pulses while ``scan_en`` is low               sclk
                                                                               cycles
=======  ======================  ============================================  ==========
lclk     ``occ_lclk_en`` high,   Two lclk pulses, on lclk edges 5 and 6        1
         ``occ_cclk_en`` low     after the fall (6 and 7 when late)
cclk     ``occ_cclk_en`` high,   Two cclk pulses, on cclk edges 5 and 6        1
         ``occ_lclk_en`` low     after the fall (6 and 7 when late)
rclk     both low                One sclk pulse, on the sclk edge while        1
                                 ``scan_en`` is low
=======  ======================  ============================================  ==========

The rclk registers also take the sclk edge of an lclk or a cclk capture. The
timing of the pulses is given below, with P the fast clock period.

=====================================  ===========  ===========  ==========
Item                                   lclk         cclk         In periods
=====================================  ===========  ===========  ==========
Fast clock period                      888.8 ps     800 ps       P
Pulse high time                        444.4 ps     400 ps       P/2
``scan_en`` fall to first pulse rise   3.6 to 5.3   3.2 to 4.8   4P to 6P
                                       ns           ns
First pulse rise to second pulse rise  888.8 ps     800 ps       P
``scan_en`` fall to second pulse fall  at most 6.7  at most 6.0  7.5P
                                       ns           ns
=====================================  ===========  ===========  ==========

After ``scan_en`` rises, the next sclk edge is the first shift edge of the
unload.

4.4 Return to func mode
-----------------------

``scan_mode`` falls with ``scan_en`` low, or with ``scan_en`` falling at the
same time. The sclk gates close at once, and the fast gates pass their first
pulse on fast edge 4 (or 5) after the change. The register contents are then
those left by the last pattern, so the chip asserts ``lrst_n``, ``crst_n``
and ``rrst_n`` before the block is used.

5 Capture pulses by trigger phase
=================================

``make occ-check`` simulates each controller with the fall of ``scan_en``
placed at 16 phases spread over the fast period. The table gives, for each
phase, the time of the fall after the last fast rising edge, the fast edge
that carries the first pulse, and the rise of each pulse after the fall, in
ps. The second and third captures of each run, with and without
``occ_*_en``, gave the same edges and no pulse respectively.

=====  =========  =====  ======  ======  =========  =====  ======  ======
Phase  lclk       Edge   First   Second  cclk       Edge   First   Second
       fall (ps)         (ps)    (ps)    fall (ps)         (ps)    (ps)
=====  =========  =====  ======  ======  =========  =====  ======  ======
0      290.6      5      4153.4  5042.2  25.0       5      3975.0  4775.0
1      346.1      5      4097.9  4986.7  75.0       5      3925.0  4725.0
2      401.7      5      4042.3  4931.1  125.0      5      3875.0  4675.0
3      457.2      5      3986.8  4875.6  175.0      5      3825.0  4625.0
4      512.8      5      3931.2  4820.0  225.0      5      3775.0  4575.0
5      568.3      5      3875.7  4764.5  275.0      5      3725.0  4525.0
6      623.9      5      3820.1  4708.9  325.0      5      3675.0  4475.0
7      679.4      5      3764.6  4653.4  375.0      5      3625.0  4425.0
8      735.0      5      3709.0  4597.8  425.0      5      3575.0  4375.0
9      790.5      5      3653.5  4542.3  475.0      5      3525.0  4325.0
10     846.1      5      3597.9  4486.7  525.0      5      3475.0  4275.0
11     12.8       5      4431.2  5320.0  575.0      5      3425.0  4225.0
12     68.4       5      4375.6  5264.4  625.0      5      3375.0  4175.0
13     123.9      5      4320.1  5208.9  675.0      5      3325.0  4125.0
14     179.5      5      4264.5  5153.3  725.0      5      3275.0  4075.0
15     235.0      5      4209.0  5097.8  775.0      5      3225.0  4025.0
=====  =========  =====  ======  ======  =========  =====  ======  ======

The simulation has no cell delays and no metastability, so the first pulse
always comes on edge 5 there, between 4P and 5P after the fall. A
synchronizer that resolves late moves both pulses one period later.

6 Rules for the test controller
===============================

The test controller must keep the rules below. The first is the one the
handover depends on, since the fast side takes the closure of the sclk gate
from the pins themselves: a test pin that changes while sclk is high can
open the fast gate while an sclk pulse is still passing.

=============================================  ==========================================
Rule                                           Value
=============================================  ==========================================
Change of any test pin                         While sclk is low, 5.5 ns to 9.0 ns
                                               after the sclk rising edge at the pin,
                                               and to 8.0 ns for ``scan_en``
sclk period                                    10 ns or more, high and low 5 ns or more
sclk when stopped                              Held low
sclk cycles with ``scan_mode`` low and the     2 or more
fast clocks running, after power-up and
before ``scan_mode`` rises
sclk cycles from ``scan_mode`` rise to         3 or more
``scan_en`` rise
``occ_*_en`` stable                            From one sclk cycle before ``scan_en``
                                               falls until ``scan_en`` rises
``occ_lclk_en`` and ``occ_cclk_en``            Never both high in one capture
``scan_en`` low in a capture                   One sclk cycle or more
``scan_mode`` fall                             With ``scan_en`` low or falling
lclk and cclk                                  Running whenever their controller is
                                               to pulse, never stopped by the test
                                               controller
=============================================  ==========================================

Both enables high would pulse lclk and cclk in one capture with no phase
relation between them, and the crossings between the two domains would
capture values that no pattern can predict. A ``scan_en`` low for less than
one sclk cycle can rise before the second pulse, whose fall comes up to 7.5
fast periods after the fall of ``scan_en``. The simulation in section 5 holds
``scan_en`` low for one sclk cycle in each capture and raises it three sclk
cycles after ``scan_mode``.

7 Verification
==============

``make occ-check`` simulates each controller on its own clock period with
sclk at 10 ns. Each run starts in func mode with sclk stopped, then passes
through func, shift, three captures (the second with ``occ_en`` low), func,
capture mode with no pulse and func again. The check fails on any high time
other than a full fast or sclk high time, on any low time shorter than the
fast clock's low time, on a capture count other than two (or zero without
``occ_en``), on two capture pulses not one period apart, and on a first
pulse outside the fifth and sixth fast edges. ``make occ-check-selftest``
runs the same check on copies that give three pulses, skip the synchronizer
or gate the fast clock with a plain AND, and passes only if each copy fails.
The simulation has no cell delays, so the pulse widths are exact and the
margins in section 6 are not exercised.

8 Scan
======

No register of the controllers is on a scan chain. The 15 registers of each
controller and the reason for each are listed below.

=================================  ========  ==============================================
Registers                          Clock     Reason
=================================  ========  ==============================================
Test pin synchronizer, 2 x 4 bits  fast      Must follow the pins through shift, and a
                                             scanned value would start or stop the gate
Capture state (armed, seen,        fast      Would shift on the fast clock, not sclk, and
pulses) and func enable                      hold the gate enables
Idle synchronizer, 2 bits          sclk      Holds the sclk gate closed until the fast
                                             gate has closed
=================================  ========  ==============================================

The two clock gates and the OR cell of each controller, and the select of
rclk, stay as instantiated. Faults in the controllers show as wrong capture
pulses in the patterns that use them, and the simulation in section 5 covers
their function.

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
the OR cell, which keeps the insertion delay within its limit of 350 ps.

In func mode the fast gate is open. In shift mode the sclk gate is open. In
capture mode both are closed until ``scan_en`` falls. The controller then
synchronizes that fall to the fast clock and, if its ``occ_*_en`` pin is high,
opens the fast gate for exactly two cycles, which gives one launch and one
capture pulse at full rate.

rclk has no controller. Its registers take sclk whenever ``scan_mode`` is high,
through a static select.

2 Pins
======

The pins that the chip test controller drives are listed below. Every test pin
is timed to sclk.

=================  =========  =======  =============================================
Pin                Direction  Timing   Meaning
=================  =========  =======  =============================================
``sclk``           in         clock    Test clock, 100 MHz at most
``scan_mode``      in         sclk     Test mode, high in shift and capture
``scan_en``        in         sclk     High to shift, its fall starts a capture
``occ_lclk_en``    in         sclk     Capture pulses on lclk
``occ_cclk_en``    in         sclk     Capture pulses on cclk
``scan_in``        in         sclk     Scan chain inputs
``scan_out``       out        sclk     Scan chain outputs
=================  =========  =======  =============================================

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

4.1 Entering test mode
----------------------

The test controller starts sclk, raises ``scan_mode`` with ``scan_en`` low, and
waits three sclk cycles. The fast gates close within four fast cycles, and the
sclk gates are ready once the closure has passed through their synchronizers.
``scan_en`` is then raised, and every sclk rising edge from then on reaches the
registers.

If ``scan_mode`` and ``scan_en`` rise together, the first two or three sclk
rising edges do not reach the registers.

4.2 Shift
---------

With ``scan_mode`` and ``scan_en`` high, every sclk rising edge clocks every
register of the block. ``occ_lclk_en`` and ``occ_cclk_en`` are set for the next
capture during the shift. Only one of them is set in a pattern.

4.3 Capture
-----------

After the last shift edge, ``scan_en`` falls while sclk is low. The sclk gates
close before the next sclk rising edge. In the domain whose ``occ_*_en`` is
high, the first pulse comes on the fifth fast rising edge after ``scan_en``
falls, or on the sixth when the synchronizer resolves late, and the second
pulse on the next edge. The other domain receives no pulse. sclk may pulse in
the capture window to capture the rclk registers, and those pulses do not reach
the lclk or cclk registers.

``scan_en`` then rises while sclk is low, and shift resumes on the next sclk
rising edge.

The capture timing of each controller is given below. P is the fast clock
period.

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

4.4 Return to func mode
-----------------------

``scan_mode`` falls while sclk is low, with ``scan_en`` low or falling at the
same time. The sclk gates close at once, and the fast gates open within five
fast cycles. The register contents are then those left by the last pattern, so
the test controller asserts ``lrst_n``, ``crst_n`` and ``rrst_n`` before the
block is used.

5 Timing requirements
=====================

The test controller must meet the requirements below. Each follows from the
handover between the gates. The simulation in section 6 holds ``scan_en`` low
for one sclk cycle in each capture and raises it three sclk cycles after
``scan_mode``.

=============================================  ==========================================
Requirement                                    Value
=============================================  ==========================================
sclk period                                    10 ns or more, high and low 5 ns or more
sclk when stopped                              Held low
Change of any test pin                         While sclk is low, 1 ns or more before
                                               the next sclk rising edge
sclk cycles with ``scan_mode`` low and the     2 or more
fast clocks running, after power-up and
before ``scan_mode`` rises
sclk cycles from ``scan_mode`` rise to         3 or more
``scan_en`` rise
``occ_*_en`` stable                            From one sclk cycle before ``scan_en``
                                               falls until ``scan_en`` rises
``scan_en`` low in a capture                   One sclk cycle or more
=============================================  ==========================================

A test pin that changes while sclk is high can open the fast gate before the
last sclk pulse has ended, because the fast side takes the closure of the sclk
gate from the pins themselves.

6 Verification
==============

``make occ-check`` simulates each controller on its own clock period with
sclk at 10 ns. The trigger, the fall of ``scan_en``, is placed at 16 phases
spread evenly over the fast period. Each run starts in func mode with sclk
stopped, then passes through func, shift, three captures (the second with
``occ_en`` low), func, capture mode with no pulse and func again. The check
fails on any high time other than a full fast or sclk high time, on any low
time shorter than the fast clock's low time, on a capture count other than two
(or zero without ``occ_en``), on two capture pulses not one period apart, and
on a first pulse outside the fifth and sixth fast edges. ``make
occ-check-selftest`` runs the same check on copies that give three pulses,
skip the synchronizer or gate the fast clock with a plain AND, and passes only
if each copy fails. The simulation has no cell delays, so the pulse widths are
exact and the margins in section 5 are not exercised.

7 Scan
======

No register of the controllers is on a scan chain. The registers and the
reason for each are listed below.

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
pulses in the patterns that use them, and the simulation in section 6 covers
their function.

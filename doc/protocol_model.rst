.. ============================================================================
.. protocol_model.rst : Murphi models of the link and response return
.. ============================================================================

==================================
Truckee-LSW protocol model results
==================================

1 Models
========

Two explicit-state models are checked with rumur before the RTL of
``link_rx``, ``link_tx`` and ``rsp_return`` is written. The link model treats
the link protocol as messages between two ends. The response-return model
follows one link's tag table, reorder buffer and clock crossings cycle by
cycle. Both are kept at the smallest sizes at which requests collide, and
every size is a constant at the top of its model.

``make model`` generates each verifier, compiles it and runs it with four
threads and a limit of 300 s. It also runs one wrong design of each model,
which must fail, so that a check that has stopped working is noticed. The
targets are listed below.

=========================  ====================================================
Target                     Run
=========================  ====================================================
``model-link``             Link model, must find no error
``model-rsp``              Response-return model, must find no error
``model-link-retry-full``  Link model with a retry buffer as large as the
                           pointer space, must fail
``model-rsp-gray-tags``    Response-return model with the released-tag count
                           Gray-coded modulo 2 x TAGS, must fail
``model``                  All four
=========================  ====================================================

A field that holds nothing (an empty retry buffer entry, a free reorder
buffer cell, an idle pipeline stage, an unused packet field) is made
undefined with Murphi's ``undefine``, so that it does not multiply the
states. rumur has no command-line option for this.

2 Link model
============

2.1 Structure
-------------

Each of the two ends A and B has a transmitter, a receiver and a request
buffer, and each direction has a FIFO channel. A message that a state does
not expect is an error (an assertion, or a read of an undefined field).

The transmitter keeps the write pointer, the last acknowledged pointer, a
retry buffer entry for each unacknowledged data packet, its tokens, and a
mode (sending, CLEAR_ERROR due, or replaying). The receiver keeps its state
(INIT wait, running, error abort), its last good pointer and the last RTC
total it has seen. The request buffer is a count of used flits, freed one
flit at a time by its read side in any step, and each freed flit adds one to
the running total of tokens returned.

Data packets are 1 or 2 flits long, cost tokens, and may be poisoned at the
source. PRET, TRET, IRTRY and INIT cost no tokens. Every data packet carries a
number, and the receiver checks that good packets arrive exactly once and in
order, except that packets may be lost once across a re-initialization.

2.2 Faults
----------

A run may contain one fault, chosen at any step. The faults are listed below.

=======================  ======================================================
Fault                    Effect in the model
=======================  ======================================================
CRC error                A packet in a channel fails its CRC at the receiver,
                         while no other damaged packet is in flight
Poisoned packet          The source sends a data packet poisoned
lclk reset of one end    The end loses its link state and its request buffer
                         and sends an INIT request
Early retry repeat       START_RETRY is repeated while the request, its
                         CLEAR_ERROR or the replay is still on its way
=======================  ======================================================

The 512-cycle retry timer fires without a fault only when the request or its
CLEAR_ERROR has been lost. An INIT request may be repeated in INIT wait at any
step. A rule that ends the run's faults can fire in any state, so every state
after a fault is also checked with no fault to come.

2.3 Sizes
---------

The sizes of the link model and the full sizes they stand for are given in
the following table.

============================  =======  =========
Quantity                      Model    Full size
============================  =======  =========
Request buffer (tokens)       2 flits  64 flits
Data packet length            1, 2     1 to 9
Sequence pointer values       4        256
Retry buffer                  3 flits  255 flits
RTC total modulus             4        128
Packets in flight each way    1        latency
Faults in one run             1        any
============================  =======  =========

2.4 Properties
--------------

The properties checked by the link model are listed below.

==================  ===========================================================
Property            Check
==================  ===========================================================
Ownership           A request buffer never holds more than its depth, and a
                    transmitter never holds more tokens than the depth
Token balance       Outside a re-initialization, tokens held + data flits in
                    flight + flits in the partner's buffer + tokens returned
                    but not yet counted = depth, in each direction
Data and order      Every good data packet is written exactly once and in
                    order, except for loss across a re-initialization
Retry buffer        No acknowledge ends inside a packet, and no replay reads
                    a freed entry
Deadlock            rumur's deadlock check, and in every state with work
                    pending some step other than new data can fire
Liveness            In runs without a fault, from every state the channels
                    drain, every token returns and the retry buffers empty
==================  ===========================================================

Liveness across faults is covered by the deadlock check and the token
balance, because rumur's liveness check over the 18 million states after a
fault takes far longer than the limit.

2.5 What is left out
--------------------

The model leaves out the following, each of which needs its own test.

* A flit error that changes a header's CMD or LNG. The receiver is assumed to
  frame every packet as sent, so misframing and the token excess that the
  interface datasheet allows after it (section 4.3) are not checked. A
  request buffer that receives more than its depth must drop the excess,
  which the model does not show.
* Packets of 3 to 9 flits, channels holding more than one packet each way,
  and runs with two faults (section 5.1).
* A cclk reset alone. It frees the whole request buffer, which the read side
  in the model can also do.
* Open packets closed by RX_TIMEOUT, routing, the request buffer's contents,
  and the status registers.
* Cycle timing. The 16-cycle PRET rule, the 64-cycle INIT repeat and the
  512-cycle retry repeat are reduced to conditions under which a step may
  fire.

3 Response-return model
=======================

3.1 Structure
-------------

The model follows one link's ``rsp_return``. A cclk step and an lclk step
can interleave in any order and any ratio, and every register of a domain
updates in its own step.

On cclk a request reserves the next tag slot (modulo TAGS) and its response
length in the reorder buffer, in request order, while the free counts seen
on cclk allow it. Responses return from the quadrants in any order, several
outstanding, one packet at a time through the crossbar output with gaps
between flits. Each flit passes the input register and the tag lookup and is
written at base plus index two cclk steps after it arrives, and the slot's
arrived count rises with the write. The completion pointer moves by one flit
in each cclk step over responses that have fully arrived.

On lclk the release side reads from its release pointer up to the completion
pointer and hands out one flit in each step in which the transmitter takes
one. Releasing a packet's last flit adds one to the released-tag count.

The completion pointer crosses to lclk, and the release pointer and the
released-tag count cross to cclk, each as a Gray code through two flops. A
sample taken in the step after the source changed reads each changed bit as
either its old or its new value.

3.2 Sizes
---------

The sizes of the response-return model are given in the following table.

====================================  =======  ========================
Quantity                              Model    Full size
====================================  =======  ========================
Tag slots (TAGS)                      3        64, from 32 to 96
Reorder buffer                        4 flits  128 flits
Reorder pointers, free-running        mod 8    mod 256
Released-tag counter, free-running    mod 4    mod 128
Response length                       1, 2     1 to 9
====================================  =======  ========================

3.3 Properties
--------------

The properties checked by the response-return model are listed below.

===================  ==========================================================
Property             Check
===================  ==========================================================
Tag slots            A slot is never reserved while its response is
                     outstanding, and every response flit finds its own
                     request in the slot
Reorder space        Space is reserved only after its release, and a flit is
                     written only into its own response's space
Order and data       Packets leave in request order, header first, each flit
                     with its own request's data
Free counts          Free tags and free space seen on cclk never exceed the
                     truth, and lclk never sees completion ahead of the truth
Gray codes           A pointer's code changes in one bit per step
Deadlock, liveness   From every state every reserved response can be released
===================  ==========================================================

3.4 What is left out
--------------------

The request side beyond the reservation, the quadrants' own queues, the host
tag restore (only the request identity is carried), resets, and the
transmitter's arbitration (shown only as a step in which it takes no flit)
are left out.

4 Findings and decisions
========================

4.1 Link protocol
-----------------

The model as first written from the interface datasheet, section 4, failed
in the ways listed below. Each failure has a counterexample among the test
cases under the name in the table, shortened to the messages that matter.

==========================  =================================================
Counterexample              Failure
==========================  =================================================
``model_retry_full``        With the retry buffer as large as the pointer
                            space, a full buffer reads as empty after an
                            error and a replay sends nothing (data lost)
``model_replay_deadlock``   Both ends replay data without tokens while each
                            owes tokens that only a sequenced TRET can carry
``model_retry_repeat``      A repeated START_RETRY restarts a replay whose
                            first entry has since been acknowledged
``model_init_repeat``       A repeated INIT arrives after the exchange and
                            resets the partner again with a stale RTC
``model_init_lost``         An end leaves INIT wait on its partner's INIT
                            while its own INIT is lost
``model_init_hold``         After a double reset one end waits forever for
                            a packet that ends its hold
``model_init_negative``     An INIT answer owed after the partner's data has
                            arrived goes below zero
==========================  =================================================

The last two failed intermediate versions of the INIT rules below. Each
decision that follows is needed for the link model to pass, and each goes
into the interface datasheet.

#. **Retry buffer.** A transmitter holds at most 255 unacknowledged flits,
   one less than the pointer space, and sends a data packet of L flits only
   while held flits plus L are at most 255. With TRET unsequenced no entry is
   kept in reserve.
#. **Token returns.** RTC carries the running total of tokens returned,
   modulo 128, in every packet but INIT, and each receiver adds the
   difference from the last total it has seen. The total is taken from every
   packet with a good CRC outside INIT wait, poisoned, discarded and
   out-of-sequence packets included. TRET is not sequenced and takes no
   retry buffer entry. A TRET or PRET is sent when the total or the last good
   pointer has moved and no other packet carries it within 16 cycles.
#. **Replay fields.** A replayed packet carries the current RRP and RTC, and
   its CRC is computed afresh.
#. **Acknowledge during a replay.** An RRP that passes the replay read pointer
   moves it to RRP plus one, and the replay ends when it reaches the write
   pointer. RRP is taken from every packet with a good CRC outside INIT wait
   when it lies between the last acknowledged pointer and the write pointer
   less one, and is ignored otherwise.
#. **CRC errors.** A receiver in the running state that receives any packet
   with a failed CRC enters error abort, whatever its CMD says. The failed
   packet's flits are kept only if it was framed as data.
#. **INIT request and answer.** An INIT with CLEAR_ERROR set is an answer,
   and any other INIT is a request. The first request leaves when the lclk
   reset ends and is repeated every 64 cycles in INIT wait. An end leaves
   INIT wait only on an answer, takes its tokens from that answer's RTC, and
   then sends a PRET. Answers received outside INIT wait are ignored. In
   INIT wait only INIT is acted on.
#. **Hold.** An end that receives a request answers it and enters hold, and
   sends a PRET after the answer. A request received outside INIT wait and
   outside hold first resets the link state. In INIT wait or in hold it only
   sets the tokens and is answered again. Hold ends with the first packet
   from the partner that has a good CRC and is not an INIT, which also
   cancels an answer not yet sent. No data packet and no replay is sent in
   hold.
#. **INIT RTC.** The RTC of an INIT is the number of free request buffer
   entries less the tokens returned since the exchange began, or zero if
   that is below zero. The running total restarts at zero when the exchange
   begins, so tokens freed after any one of several INITs are still
   returned.
#. **Length of an lclk reset.** An lclk reset lasts longer than a link round
   trip, so that every packet in flight either way when it starts is taken
   or dropped before it ends. Where the reset input cannot promise this, the
   receiver must drop every packet, INIT included, for a round trip after the
   reset ends.
#. **Discarded data.** Data dropped in INIT wait returns no tokens, because
   the exchange sets the count afresh. Data dropped in error abort returns
   its tokens at once.
#. **Retry request outside the window.** A START_RETRY whose RRP lies outside
   the unacknowledged window starts re-initialization. With 255 flits held
   every RRP lies inside it, so this check is a backup to the INIT exchange
   and cannot detect a stale RRP on its own.

4.2 Response return
-------------------

The response-return model passes as planned. Its wrong design, with the
released-tag count Gray-coded modulo 2 x TAGS (``model_gray_tags``), fails in
40 steps. When the count wraps from 5 to 0 all three bits change, a cclk
sample reads the code 100, which decodes to 7, and cclk sees one tag in use
as none. The decisions for the specification are as follows.

#. Only free-running counters of a power-of-two modulus cross between cclk
   and lclk. The released-tag count runs modulo 128 (any TAGS up to 127),
   and the release and completion pointers modulo 256 over the 128-flit
   reorder buffer, which must therefore be a power of two in size. The slot
   index runs modulo TAGS on each side.
#. A response flit is counted as arrived when it is written. Counting it one
   stage earlier, at the tag lookup, still passes because the completion
   pointer takes two flops to reach lclk. Counting it at the input register
   lets lclk release a cell before it is written, which the model shows in
   7 steps.

5 Results
=========

5.1 Runs
--------

The runs below were made on a 15-core machine with a load average near 20,
at four threads, with rumur 2025.02.02. Times are wall-clock and include
generation of the verifier's state space and, where it applies, the liveness
check.

=========================  ===========  ============  ======  ============
Run                        States       Rules fired   Time    Result
=========================  ===========  ============  ======  ============
``model-link``             18,421,180   53,708,864    212 s   no error
``model-rsp``              1,023,359    4,684,385     120 s   no error
``model-link-retry-full``  55,702       117,137       1 s     error found
``model-rsp-gray-tags``    69,855       288,430       2 s     error found
=========================  ===========  ============  ======  ============

The two wrong designs stop at their first error, so their counts vary from
run to run with the order in which the threads reach it.

The link model was also run once, outside ``make model``, with two faults in
a run. It found the failures ``model_init_hold`` and ``model_init_negative``,
and after the fixes it explored 145 million states in 20 minutes without an
error and without finishing. Runs with more flits in the request buffer or
more packets in flight need more than the five-minute limit even without
faults, so they have not been checked.

5.2 What the testbench must cover
---------------------------------

Every counterexample in section 4 becomes a directed test in which the
testbench plays the link partner. The model does not check the cycle timing
of the RTL, misframing after a flit error, packets longer than 2 flits, or
more than one fault at a time, and those are left to the testbench runs with
injected CRC errors, partner resets and token withholding.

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
threads and a limit of 300 s for each run. It also runs one wrong design of
each model, which must fail, so that a check that has stopped working is
noticed. The targets are listed below.

==========================  ===================================================
Target                      Run
==========================  ===================================================
``model-link``              Link model, one run for each kind of fault
                            (section 2.2), each must find no error
``model-rsp``               Response-return model, must find no error
``model-link-reclaim-all``  Link model whose transmitter takes back the tokens
                            of the whole retry buffer when a new request cuts
                            a replay short, must fail
``model-rsp-gray-tags``     Response-return model with the released-tag count
                            Gray-coded modulo 2 x TAGS, must fail
``model``                   All of them
==========================  ===================================================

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
not expect is an error (an assertion, or a read of an undefined field). The
two ends form a scalarset, so that states that differ only by swapping them
are explored once.

The transmitter keeps the write pointer, the last acknowledged pointer, a
retry buffer entry for each unacknowledged data packet, its tokens, the
tokens it owes, the running total of tokens returned, and a mode (sending,
CLEAR_ERROR due, or replaying).
The receiver keeps its state (INIT wait, running, error abort) and its last
good pointer. The request buffer is a count of used flits and a count of the
newest of them that belong to a failed packet. Its read side frees the
oldest flit in any step, and only a flit of a good packet adds a token to
those owed.

Data packets are 1 or 2 flits long and cost tokens. Every packet but INIT
returns the tokens owed when it leaves and carries the running total in RTC,
replayed packets included, and INIT carries the free entries. The receiver
takes the total from every packet with a good CRC outside INIT wait. Its last
total is kept at zero by moving the
partner's total and those in flight by the same amount, which leaves every
difference as it is and saves a factor of the states. Every data packet
carries a number, and the receiver checks that good packets arrive exactly
once and in order, except that packets may be lost across a
re-initialization.

2.2 Faults
----------

Each run of ``model-link`` allows one kind of fault, chosen at any step. The
kinds are listed below.

====  =====================================================================
Kind  Faults in a run
====  =====================================================================
0     None. Draining is checked as a liveness property.
1     One CRC error on any packet in a channel. A failed data packet keeps
      its flits in the buffer if it is longer than one flit.
2     One lclk reset of one end, which loses its link state and its request
      buffer and sends an INIT request.
3     One misframing or one lost packet. A misframed packet fails its CRC,
      writes 0 or 2 entries whatever it was, and may take the next packet
      in the channel into itself. A lost packet is a data packet of one flit
      that vanishes, found by the sequence of the next one.
4     One CRC error, and a second on a data packet while its sender replays,
      so that a new retry request cuts the replay short.
====  =====================================================================

The 512-cycle retry timer fires only when the request or its CLEAR_ERROR has
been lost and the partner's replay has ended, which the link's round trip
guarantees (the interface datasheet, section 4.6). An INIT request may be
repeated in INIT wait at any step. The model thus covers any round trip,
however many 64-cycle INIT periods pass before the answer returns.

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
Token total modulus           3        128
Packets in flight each way    1        latency
Faults in one run             1 or 2   any
============================  =======  =========

2.4 Properties
--------------

The properties checked by the link model are listed below.

==================  ===========================================================
Property            Check
==================  ===========================================================
Ownership           A request buffer never holds more than its depth, and a
                    transmitter never holds more tokens than the depth
Token balance       Outside a re-initialization, in each direction: tokens
                    held, flits after the partner's last good pointer that
                    cost tokens and were not taken back, good flits in the
                    partner's buffer, tokens it owes and its total not yet
                    counted add up to the depth
Replay              A replay never waits for tokens
Data and order      Every good data packet is written exactly once and in
                    order, except for loss across a re-initialization
Retry buffer        No acknowledge ends inside a packet, and no replay reads
                    a freed entry
Deadlock            rumur's deadlock check, and in every state with work
                    pending some step other than new data can fire, or new
                    data finds a lost packet
Liveness            In runs without a fault, from every state the channels
                    drain, every token returns and the retry buffers empty
==================  ===========================================================

Liveness across faults is covered by the deadlock check and the token
balance.

2.5 What is left out
--------------------

The model leaves out the following, each of which needs its own test.

* Packets of 3 to 9 flits, channels holding more than one packet each way,
  and runs with two faults other than kind 4.
* A misframed packet that writes more entries than the room its tokens paid
  for. The request buffer drops the excess, and the model caps the entries
  written at the free room.
* A lost link control packet. A lost TRET is made good by the next packet
  from the same end, but nothing sends one while the partner waits for it.
* A request buffer whose read side waits for the link's own transmitter,
  as a local request does for reorder space. The read side in the model
  frees entries at any step.
* A cclk reset alone. It frees the whole request buffer, which the read side
  in the model can also do, and the flits that arrive during it count as
  freed at once.
* Poisoned packets, open packets closed by RX_TIMEOUT, routing, the request
  buffer's contents, and the status registers.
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
``model_reclaim_all``       A second error during a replay, and the
                            transmitter takes back the tokens of the whole
                            retry buffer although the replay had sent only
                            part of it again, so it holds more tokens than
                            the partner's buffer
==========================  =================================================

The token rules of the RTL were later changed, because the receiver returned
tokens for every flit it discarded and for the entries of failed packets.
After a misframed packet that took in link control flits, or a lost flit,
the partner's count drifted from the free entries by a few tokens each time.
The model was extended with misframing and lost packets (kind 3) and with the
token balance of the new rules, and ``model_reclaim_all`` is the failure of
the first version of the rule for taking tokens back. The decisions below
are needed for the link model to pass, and each goes into the interface
datasheet.

#. **Sequence.** Only data packets are sequenced and take retry buffer
   entries, so every entry is a flit that cost a token. A transmitter holds
   at most 255 unacknowledged flits, one less than the pointer space. No
   entry is kept in reserve. Because every packet that returns tokens also
   carries RRP, the retry buffer cannot fill under these rules at the model's
   size, and the limit stays as a backstop.
#. **Token returns.** A receiver returns a token only for an entry of a data
   packet that passed its checks, as its read side frees it. It returns none
   for a discarded flit or for an entry of a failed packet.
#. **Retry request.** After a failure the receiver enters error abort at
   once, and sends START_RETRY only once the read side has freed every entry
   of the failed packet, because the partner takes their tokens back itself.
#. **Taking tokens back.** A transmitter that acts on a START_RETRY with RRP
   = P adds the flits that it has sent after P since the last replay began,
   up to its write pointer, or up to the replay's next flit when the request
   cuts a replay short, and then replays from P + 1. Replayed flits cost
   tokens again, and the replay never waits for them, so a TRET is never
   needed inside a replay and the starved-replay PRET is not needed.
#. **RTC.** Every packet but INIT carries the running total of tokens
   returned, modulo 128, replayed packets included, and the receiver takes
   it from every packet with a good CRC, discarded and out-of-sequence data
   included. A TRET lost to a CRC error starts an IRTRY exchange whose
   packets carry the total. The RTL first carried a count in data packets,
   taken only from a packet accepted in sequence. A top-level run with a
   link partner that follows these rules then stalled a link: tokens rode
   in data discarded during error abort, the replay that would bring them
   waited for the request buffer to drain, and the buffer's local requests
   waited for reorder space that only responses sent with those tokens
   could free.
#. **Replay fields.** A replayed packet carries the current RRP, and its CRC
   is computed afresh.
#. **Acknowledge during a replay.** An RRP that newly acknowledges the
   replay's next entry moves the replay on. RRP is taken from data packets
   accepted in sequence and from PRET, TRET and IRTRY with a good CRC, when
   it lies between the last acknowledged pointer and the write pointer less
   one, and is ignored otherwise.
#. **CRC errors.** A receiver in the running state that receives any packet
   with a failed CRC enters error abort, whatever its CMD says.
#. **Retry repeat.** The request repeats 512 cycles after it left, and the
   round trip is short enough that the CLEAR_ERROR and the replay it starts
   come within that time. A repeated request therefore means that the
   request or its CLEAR_ERROR was lost, and never crosses a replay.
#. **INIT request and answer.** An INIT with CLEAR_ERROR set is an
   answer, and any other INIT is a request. The first request leaves when
   the lclk reset ends and is repeated every 64 cycles in INIT wait. An end
   leaves INIT wait only on an answer, takes its tokens from that answer's
   RTC, and then sends a PRET. Answers received outside INIT wait are
   ignored. In INIT wait only INIT is acted on.
#. **Hold.** An end that receives a request answers it and enters
   hold. A request received outside INIT wait and outside hold first resets
   the link state. In INIT wait or in hold it only sets the tokens and is
   answered again. Hold ends with the first packet from the partner that has
   a good CRC and is not an INIT. No data packet and no replay is sent in
   hold.
#. **INIT RTC.** The RTC of an INIT is the number of free request buffer
   entries less the tokens freed since the exchange began, or zero if that
   is below zero. The total restarts at zero when the exchange begins.
#. **Length of an lclk reset.** An lclk reset lasts longer than a link round
   trip, so that every packet in flight either way when it starts is taken
   or dropped before it ends.
#. **Retry request outside the window.** A START_RETRY whose RRP lies outside
   the unacknowledged window starts re-initialization.

The RTL takes the INIT decisions as the interface datasheet, section 4.4,
gives them. Its INIT RTC is the free entries when the exchange's first INIT
leaves, repeated in every later INIT of the exchange, and tokens owed then
are dropped. Because no data enters the buffer during the exchange, this
gives the partner the same tokens as the model's rule.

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

The runs below were made with ``make model MODEL_THREADS=3`` on a 15-core
machine shared with other work, with rumur 2025.02.02. Times are wall-clock
and include generation of the verifier's state space and, where it applies,
the liveness check.

==========================  ===========  ============  ======  ============
Run                         States       Rules fired   Time    Result
==========================  ===========  ============  ======  ============
``link_kind0``              103,428      299,504       3 s     no error
``link_kind1``              1,227,720    3,600,312     16 s    no error
``link_kind2``              254,865      788,544       3 s     no error
``link_kind3``              3,256,072    10,155,576    48 s    no error
``link_kind4``              1,433,932    4,162,984     22 s    no error
``link_reclaim_all``        6,481        12,306        0 s     error found
``rsp_return``              1,023,359    4,684,385     106 s   no error
``rsp_gray_tags``           69,855       288,430       2 s     error found
==========================  ===========  ============  ======  ============

The wrong designs stop at their first error, so their counts vary from run
to run with the order in which the threads reach it. The whole of ``make
model`` took 3.5 minutes, compilation included.

5.2 What the testbench must cover
---------------------------------

Every counterexample in section 4 becomes a directed test in which the
testbench plays the link partner. The model does not check the cycle timing
of the RTL, packets longer than 2 flits, or more than one fault at a time
other than a second error in a replay. The link loopback bench covers
misframing, lost packets and flits, corrupted TRET, PRET, START_RETRY and
CLEAR_ERROR packets, errors in both directions and in a replay, and a cclk
reset that cuts a pass-through packet, each followed by a check that every
token has returned. In the case of the corrupted PRET, a one-flit packet is
offered one cycle later in each trial, so that one of them leaves just ahead
of the CLEAR_ERROR, and every replay must cover the range from the RRP of
the retry request to the last FRP sent before the CLEAR_ERROR. The same
bench resets each end alone in traffic and both ends together, at INIT
round trips of 10, 18, 70 and 150 cycles.

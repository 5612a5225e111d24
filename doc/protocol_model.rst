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

``make model`` generates each verifier, compiles it and runs it with three
threads and a limit of 300 s for each run. It also runs wrong designs of each
model, which must fail, so that a check that has stopped working is noticed.
The targets are listed below.

=============================  ================================================
Target                         Run
=============================  ================================================
``model-link``                 Link model, one run for each kind of fault
                               (section 2.2), each must find no error
``model-rsp``                  Response-return model, one run for each kind of
                               reset (section 3.2), each must find no error
``model-link-reclaim-all``     Link model whose transmitter takes back the
                               tokens of the whole retry buffer when a new
                               request cuts a replay short, must fail
``model-link-answer-no-hold``  Link model in which an end leaves INIT wait on
                               an answer without entering hold, must fail
``model-link-flit-framed``     Link model in which an open packet takes in a
                               flit that is a valid one-flit packet, must fail
``model-link-room-unchecked``  Link model that writes a header longer than the
                               free entries, must fail
``model-link-close-late``      Link model whose first INIT may leave before
                               the packet open at a START_RETRY outside the
                               window is closed, must fail
``model-link-init-recount``    Link model whose later INITs count a packet
                               that failed in the exchange as taken, must fail
``model-link-one-place``       Link model that keeps the failing place of a
                               one-flit failure alone, without the proof by
                               CRC and FRP (release 1.3), must fail
``model-link-kept-unproved``   Link model that keeps every image place of a
                               one-flit failure without the proof, must fail
``model-link-kept-header``     Link model that passes proven places under any
                               header with the kept LNG, must fail
``model-link-no-group``        Link model that takes IRTRY and INIT as single
                               flits and acts on images while it frames flits
                               alone (release 1.4), must fail
``model-rsp-gray-tags``        Response-return model with the slot counts
                               Gray-coded modulo 2 x TAGS, must fail
``model-rsp-entries-only``     Response-return model whose release waits for
                               completed entries alone, must fail
``model-rsp-no-drain``         Response-return model whose cclk side opens
                               after an lclk reset before the owed responses
                               arrive, must fail
``model``                      All of them
=============================  ================================================

Each wrong design of the link model is the model with one or two constants
changed (``RECLAIM``, ``ANSWER_HOLD``, ``FLIT_CHECK``, ``ROOM_CHECK``,
``CLOSE_FIRST``, ``INIT_FROZEN``, ``KEPT``, ``PROOF``, ``KEPT_HEADER`` and
``GROUP``),
so that it shares every other rule with the runs that must pass.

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
The receiver keeps its state (lclk reset, INIT wait, running, error abort)
and its last good pointer. A packet that reaches an end in lclk reset is
dropped. The request buffer is a count of used flits and a count of the
newest of them that belong to a failed packet. Its read side frees the
oldest flit in any step, and only a flit of a good packet adds a token to
those owed.

Data packets are 1 to ``MAX_LNG`` flits long and cost tokens. In kinds 7
and 8 a data flit may read as a packet of one flit (an image), and the
sender chooses the image places of each new packet. The receiver's one-flit
check, its kept places and the proof at the failed packet's last flit are
described in section 4.3. IRTRY and INIT are sent as groups of 9 equal
flits (section 4.4), and each group is one message. Every packet but INIT
returns the tokens owed when it leaves and carries the running total in RTC,
replayed packets included, and INIT carries the free entries. The receiver
takes the total from every packet with a good CRC that it frames by its
header, and in error abort from a CLEAR_ERROR or START_RETRY group. Its last
total is kept at zero by moving the
partner's total and those in flight by the same amount, which leaves every
difference as it is and saves a factor of the states. Every data packet
carries a number, and the receiver checks that good packets arrive exactly
once and in order.

Packets may be lost only across a re-initialization that an end starts
itself, by its lclk reset or by a START_RETRY outside the window. It
excuses the data then held in either retry buffer or in flight, and the
receiver expects the partner's next packet after it. A plain bring-up and
a repeated INIT request excuse nothing, so every packet sent after the link
came up must arrive. A packet that the partner sent before it entered INIT
wait carries a total from before its own total restarted. The receiver
credits it, and the model moves no other total then, because the receiver
restarts its last total when it takes the partner's INIT.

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
      buffer. The end leaves the reset at any later step and sends an INIT
      request.
3     One misframing or one lost packet. A flit error may raise the LNG of a
      packet of one flit to 2. The receiver then writes the header and either
      frames the first flit of the next packet into it or closes it after
      RX_TIMEOUT. A flit error in a longer packet may instead cut its LNG, so
      that nothing is written. A lost packet is a data packet of one flit
      that vanishes, found by the sequence of the next one.
4     One CRC error, and a second on a data packet while its sender replays,
      so that a new retry request cuts the replay short.
5     Bring-up. Both ends start in lclk reset and leave it at any step, and
      one fault of kind 1, 2 or 3 may follow at any step, during the
      exchange included.
6     One START_RETRY whose RRP lies outside the partner's window, taken
      as it is sent. The receiver may be writing a data packet that the
      partner sent after it, of at most as many flits as the partner holds
      tokens.
7     None, with images in the data of packets of 3 flits.
8     One LNG raised on a packet of one flit, and a second on the data
      packet that the receiver expects next, the replay of a raised read
      among them, with images in the data of packets of 2 flits.
====  =====================================================================

No run of kinds 1 to 5 sends a START_RETRY outside the window, so kind 6
injects one. It stands for a partner that has lost its link state without an
lclk reset.

The 512-cycle retry timer fires only when the request or its CLEAR_ERROR has
been lost and the partner's replay has ended, which the link's round trip
guarantees (the interface datasheet, section 4.6). An INIT request may be
repeated in INIT wait at any step. The model thus covers any round trip,
however many 64-cycle INIT periods pass before the answer returns.

2.3 Sizes
---------

The sizes of the link model and the full sizes they stand for are given in
the following table.

============================  ============  ==========  =========
Quantity                      Kinds 0 to 6  Kind 7      Full size
                              and 8
============================  ============  ==========  =========
Request buffer (tokens)       2 flits       3 flits     64 flits
Data packet length            1, 2          1, 3        1 to 9
Image places in a packet      1 (kind 8)    2           8
Sequence pointer values       4             5           256
Retry buffer                  3 flits       3 flits     255 flits
Token total modulus           3             4           128
Packets in flight each way    1             1           latency
Faults in one run             1 or 2        none        any
============================  ============  ==========  =========

Kind 7 needs a packet of 3 flits to hold two images, and so a buffer of 3
flits. Its pointer space grows to 5, because 3 flits sent after the
partner's last good pointer put the write pointer 4 places past it, which 4
pointer values read as none. Its retry buffer stays at 3 flits. Packets of
2 flits are left out of kind 7. With them it explored 9.8 million states in
193 s and its liveness check did not end within 300 s, so kind 7 checks
the replay bound of section 2.4 and rumur's deadlock check instead.
Kind 8 with packets of 3 flits passed 17 million states in 300 s without
ending, and runs at the sizes of kinds 0 to 6, where a raised LNG is 2.

2.4 Properties
--------------

The properties checked by the link model are listed below.

==================  ===========================================================
Property            Check
==================  ===========================================================
Ownership           A request buffer never holds more than its depth, a
                    transmitter never holds more tokens than the depth, and
                    while a receiver is in the normal state its free entries
                    are never fewer than the partner's tokens
Token balance       Outside a re-initialization, in each direction: tokens
                    held, flits after the partner's last good pointer that
                    cost tokens and were not taken back, good flits in the
                    partner's buffer, tokens it owes and its total not yet
                    counted add up to the depth
Replay              A replay never waits for tokens
Data and order      Every good data packet is written exactly once and in
                    order, except for loss across a re-initialization that
                    an end starts (section 2.1)
Open packets        No flit that is a valid link control packet of one flit
                    is written into the request buffer
Link state          An INIT request resets the link state of a running end
                    only while the partner is in INIT wait
Replay bound        A data packet with a good CRC and FRP in sequence fails
                    the one-flit check at most once at each last good
                    pointer between failed proofs, so legal data costs at
                    most one replay for its images, and one more for each
                    fault that drops its places
Retry buffer        No acknowledge ends inside a packet, and no replay reads
                    a freed entry
Deadlock            rumur's deadlock check, and in every state with work
                    pending some step other than new data can fire, or new
                    data finds a lost packet
Liveness            In kind 0, from every state the channels drain, every
                    token returns and the retry buffers empty
==================  ===========================================================

Liveness across faults is covered by the deadlock check and the token
balance.

2.5 What is left out
--------------------

The model leaves out the following, each of which needs its own test.

* Packets of 4 to 9 flits, packets of 3 flits outside kind 7, channels
  holding more than one packet each way, and runs with two faults other
  than kinds 4 and 8 and a bring-up.
* An LNG raised above 2. At the depth of kinds 0 to 6 and 8 such a header is
  always longer than the free entries and fails at once, and kind 7 has no
  fault, so a false packet framed over several later packets is not reached.
* The decode of CMD. Every packet of the model longer than one flit is data.
  An image stands for a control image and a read image alike, because the
  one-flit check, the kept places and the proof treat them the same. An
  image in kinds 0 to 6 is not modelled.
* The header fields themselves (section 4.3). Two different data packets
  whose headers hold the same five fields at one last good pointer are not
  reached, because while places are kept the only data header framed in
  the normal state is the replay of the proven packet. Every data packet
  sent before the CLEAR_ERROR arrives in error abort.
* The count of equal flits that a lost group leaves behind, and images of
  the same kind just ahead of a group. Either can bring the taking of a
  group forward by up to 8 flits, onto a flit that the partner sent in a
  group of the same kind. The link time of a group's 9 flits is not
  modelled either.
* In the design without groups (``GROUP`` 0), images after the first in a
  packet, images in a packet whose CRC fails, and a header read from the
  flits after an image that ends the framing alone. Those flits fail as a
  packet of one flit. The packet that an image holds is chosen as the data
  arrives, so a replay may hold another.
* The late rest of a packet closed by RX_TIMEOUT, which only an INIT group
  ends. The model takes the next packet in error abort instead.
* An RX_TIMEOUT in the middle of a raised packet's rest. The choice to close
  it is made only as its header arrives.
* A packet written in part. It is shown only by the entries of its closure
  at a START_RETRY outside the window (kind 6), and the closure after
  RX_TIMEOUT by the choice not to take in the next packet.
* The link-up status and the core side's mask of links that are not up.
* A lost link control packet. A lost TRET is made good by the next packet
  from the same end, but nothing sends one while the partner waits for it.
* A request buffer whose read side waits for the link's own transmitter,
  as a local request does for reorder space. The read side in the model
  frees entries at any step.
* A cclk reset alone. It frees the whole request buffer, which the read side
  in the model can also do, and the flits that arrive during it count as
  freed at once.
* Poisoned packets, routing, the request buffer's contents, and the status
  registers.
* Cycle timing. The 16-cycle PRET rule, the 64-cycle INIT repeat and the
  512-cycle retry repeat are reduced to conditions under which a step may
  fire.

3 Response-return model
=======================

3.1 Structure
-------------

The model follows one link's ``rsp_return`` with a reorder buffer that holds
only response data. A cclk step and an lclk step can interleave in any order
and any ratio, and every register of a domain updates in its own step.

On cclk a request reserves the next tag slot (modulo TAGS) and one reorder
entry for each data entry of its response, none for a write response, in
request order, while the free counts seen on cclk allow it. Responses return
from the quadrants in any order, several outstanding, one packet at a time
through the crossbar output with gaps between flits. A response is a header
flit and one flit for each data entry. Each flit passes the input register
and the tag lookup and is written two cclk steps after it arrives. A data
flit goes into its entry at the slot's base plus its index, and the last flit
also writes the slot's fields from which the header and tail are formed. The
slot's arrived count rises with every write.

Completion walks the slots in request order. Over a slot whose response has
fully arrived it moves the completed-entry count by one in each cclk step,
and the completed-slot count moves with the slot's last entry, or at once for
a slot without data.

On lclk a packet starts once the completed-slot count seen on lclk is past
the release slot. Its first flit is formed from the slot's fields, which
frees the slot and adds one to the released-slot count. Each further flit
reads one entry once the completed-entry count seen on lclk covers it, and
frees that entry. A flit leaves only in a step in which the transmitter takes
one.

Four counts cross, each as a Gray code through two flops: the completed-entry
and completed-slot counts to lclk, and the release pointer and the
released-slot count to cclk. A sample taken in the step after the source
changed reads each changed bit as either its old or its new value.

An lclk or a cclk reset closes both sides and clears every count and
synchronizer in one step, as the reset handshake of the crossing guarantees
(the specification, sections 4.2 and 5). The quadrants keep the responses
that they owe through an lclk reset, while the tag table restarts empty.
Those responses still pass the pipeline, their lookups and writes are
dropped, and cclk stays closed until none is owed and the pipeline is empty.
A cclk reset also resets the quadrants, which then owe nothing. The two sides
then open at any step, in either order.

3.2 Sizes and runs
------------------

The sizes of the response-return model are given in the following table.

====================================  ==========  ========================
Quantity                              Model       Full size
====================================  ==========  ========================
Tag slots (TAGS)                      3           32, from 32 to 96
Reorder buffer                        2 entries   128 entries
Entry pointers, free-running          mod 4       mod 256
Slot counts, free-running             mod 4       mod 128
Response data, entries                0 to 2      0 to 8
Resets in a run                       0 or 1      any
====================================  ==========  ========================

The reorder buffer is the smallest at which a response of 2 entries and one
of 1 cannot both be reserved and a response can wrap around its end. With 4
entries an earlier form of the run without resets, which returned the tag
after the last flit, explored 3.4 million states in 590 s on two threads,
past the limit. ``model-rsp`` makes three runs, which differ in the
constant ``RESET``: no reset, one lclk reset at any step, and one cclk reset
at any step. After a reset both sides reopen into the start state of the run
without resets, so liveness is checked in that run only, and the reset runs
rely on rumur's deadlock check for the closed states.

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
Order and data       Packets leave in request order, each header formed from
                     its own response's fields after they are written, and
                     each entry with its own request's data and in order
Free counts          Free tags and free space seen on cclk never exceed the
                     truth, and lclk never sees completed entries or slots
                     ahead of the truth
Gray codes           A count's code changes in one bit per step
Resets               A response owed from before an lclk reset never meets
                     the slot of a later request, since every flit looked up
                     on an open cclk side must find its own request
Deadlock, liveness   rumur's deadlock check, and from every state of the run
                     without resets every reserved response can be released
===================  ==========================================================

3.4 What is left out
--------------------

The model leaves out the following.

* The request side beyond the reservation, the quadrants' own queues, and
  the transmitter's arbitration, which is shown only as a step in which it
  takes no flit.
* The host tag, SLID, error and poison bits. The slot's fields are one value,
  the identity of the response that wrote them.
* The half-flit offset of the data in a response. Each data flit stands for
  one entry, written when it arrives and read by one released flit.
* The cycles of the reset handshake. Closing takes one step on both sides,
  and the cclk side opens only with the pipeline empty, which the handshake's
  hold of 8 cycles after the last owed response covers.
* More than one reset in a run, and responses of more than 2 entries.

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
are dropped. The model first recounted the free entries for every INIT,
which gives the same RTC only while nothing is written during the exchange.
Since the release 1.3 rules an end in hold can write a failed packet, and
the model now takes the RTL's rule (section 4.2).

4.2 Link protocol of release 1.3
--------------------------------

A test at the block's ports found defects in the link rules of release 1.2.
The link model passed three of them because its data property allowed loss
across any re-initialization, and because it capped a misframed packet at
the free room and let it take in any next packet. With the data property of
section 2.1, the raised LNG of kind 3, the bring-up of kind 5 and the
START_RETRY of kind 6, each old rule fails as listed below.

===========================  ==================================================
Counterexample               Failure
===========================  ==================================================
``model_bringup_loss``       An end that left INIT wait on an answer sends
                             data while its partner, whose first request was
                             dropped in lclk reset, still waits. The partner
                             discards it, and its repeated request resets the
                             sender's link state (data lost, 16 steps)
``model_flit_framed``        An LNG raised to 2 frames the next PRET into the
                             failed packet, which writes it into the request
                             buffer (7 steps)
``model_room_overrun``       An LNG raised to 2 with one free entry writes
                             past the end of the request buffer (5 steps)
``model_close_late``         The first INIT after a START_RETRY outside the
                             window leaves before the open packet is closed,
                             so its RTC counts the closed entry as free
                             (tokens above the depth, 8 steps)
``model_init_recount``       A repeated request whose LNG is raised to 2
                             reaches an end in hold, which writes it as a
                             failed packet, and its answer counts those
                             entries as taken. They never return a token
                             (tokens below the depth, 11 steps)
===========================  ==================================================

The model passes every run with the rules below, which the interface
datasheet, section 4, takes for release 1.3.

#. **Hold after an answer.** An end that leaves INIT wait on an answer
   enters hold, as an end that answered a request does. It still sends a
   PRET as it leaves INIT wait and after each answer. A request that reaches
   an end in hold is answered and its RTC taken without a reset of the link
   state.
#. **Flits of an open packet.** In the normal state every flit after the
   header of an open packet is also checked as a packet of one flit. A valid
   one fails the open packet and is not written. The packet is closed with
   filler flits and a poisoned tail, the receiver enters error abort, and the
   flit is discarded. The places that a replay of legal data passes are
   those of section 4.3.
#. **Header longer than the free entries.** A data header whose LNG is
   greater than the free entries fails at once as a packet of one flit. It
   writes nothing, takes no entry, and the retry request leaves at once, as
   for any failed packet of one flit.
#. **Closure at a START_RETRY outside the window.** The receiver closes
   the packet it is writing at once, and the first INIT of the exchange waits
   for that closure. Its entries return their tokens when they are freed.
#. **RTC of later INITs.** Every INIT of an exchange carries the RTC of the
   first. A packet that fails after the first INIT returns no token, so its
   entries are free for the partner. The partner may then hold more tokens
   than the free entries, but only while the receiver is in error abort,
   which writes nothing, and its retry request waits until the read side has
   freed those entries. The property of section 2.4 holds in the normal
   state alone for this reason.

The model covers the one-flit failure and the timing of the retry request
(a failed packet of one flit writes nothing, and the request leaves as soon
as the read side has freed the failed packet's entries, at once for one
flit), and the repeat timer runs only after the request has left. It does
not check the decode of CMD for packets longer than one flit, or the
link-up status and the mask that goes with it (section 2.5).

4.3 One-flit check
------------------

The receiver of the link model follows the interface datasheet, section
4.3. A data packet in the normal state fails at its first image that is not
at a kept place. The rest up to its last flit by LNG is not acted on, its
tail RRP and RTC included. When its CRC and FRP hold at the last flit, the
receiver keeps every image place together with the packet's header, and a
later packet passes the check at those places only when its header matches
the kept one. The model names a header by its kind, its LNG and the number
of a data packet, which stand for CMD, LNG, TAG, SLID and CUB. Kept places
are dropped when the last good pointer moves, when the link state is reset,
and when a packet failed by the check does not pass the proof. A header
whose LNG an error raised takes in the next flits of later packets as its
own, each checked in turn under the raised header, and keeps nothing
because its CRC fails at its last flit.

Kinds 7 and 8 pass with this rule. The three wrong designs of the check
fail as listed below.

===========================  ==================================================
Counterexample               Failure
===========================  ==================================================
``model_two_images``         The failing place alone is kept, without the
                             proof (release 1.3). A legal write of 3 flits
                             with images at both data flits fails at flit 1,
                             then in its replay at flit 2, at the same last
                             good pointer, and is replayed for good (replay
                             bound, 13 steps)
``model_raised_replay``      Every image place is kept without the proof. A
                             read whose LNG was raised takes in the next
                             read, which fails it and is kept. The replay,
                             raised again, passes the sender's START_RETRY
                             at that place into the request buffer (control
                             packet written, 20 steps)
``model_kept_header``        Proven places pass under any header with the
                             kept LNG. A legal write of 2 flits fails at its
                             image, is proved and keeps LNG 2 and place 1.
                             Between the CLEAR_ERROR and the replay the
                             partner sends a PRET whose LNG an error raises
                             to 2, and the TRET behind it passes at place 1
                             into the request buffer (control packet
                             written, 16 steps, one fault)
===========================  ==================================================

The decisions below are taken by the model where the datasheet does not
give them.

#. **Tail of a failed packet.** The tail of a packet failed by the
   one-flit check is in the rest that is not acted on, so its RRP and RTC
   are not taken even when the proof holds. The next packet carries both.
#. **Failed proof.** A packet failed by the check whose CRC or FRP does not
   hold at its last flit drops every place kept earlier at the same last
   good pointer, as the RTL does. A packet that fails by its CRC alone,
   with every image at a kept place, leaves the kept places as they are.
#. **Replay bound.** Legal data is a packet with a good CRC and FRP in
   sequence. Such a packet fails the one-flit check at most once at each
   last good pointer between two failed proofs. A failed proof needs a
   fault, and the places it drops cost the replay of legal data one more
   failure. In kind 8 a PRET raised between the CLEAR_ERROR and the replay
   of a proven write fails at the TRET behind it, so the write is failed
   again and delivered after three retry requests. Out of sequence data is
   not legal, because the proof fails, and is failed again once the packets
   before it are replayed.
#. **Raised header.** A raised header's rest is taken from the next
   packets flit by flit, a longer packet's data flits at their own image
   places, and the part of a packet beyond the rest is discarded as in
   error abort. Its own kind, LNG and number are matched against the kept
   header.

4.4 Groups of IRTRY and INIT
----------------------------

Release 1.4 frames each flit alone from the flit after a failed packet until
an IRTRY with CLEAR_ERROR, and in INIT wait until an INIT, and acts on every
flit that reads as a link control packet of one flit. The data of a write
is free, so such a flit can be an image in legal data. With ``GROUP`` 0 the
model lets the first image of a data packet that arrives then act as any
packet of one flit, with any RRP and RTC, and takes IRTRY and INIT as
single flits.

Under the group rule every IRTRY and INIT leaves as 9 equal flits in a row.
A receiver counts, in every state, the flits in a row that read as an IRTRY
or INIT of one flit with the same CMD and flags, and takes the group at the
ninth. A packet has at most 8 flits after its header, so data never brings
the count to 9. While the receiver frames each flit alone it acts on groups
alone and takes no PRET, TRET, RRP or RTC from other flits, and no other
flit ends hold. The model sends and takes a group as one message, lost
whole when one of its flits fails. A group whose first flits fall into the
rest of a raised packet fails that packet at its first flit and is still
taken after it, and a group flit whose LNG an error raised takes in flits
of its own group and fails by the one-flit check.

Kinds 0 to 8 pass with the group rule. The wrong design without groups
fails as listed below.

===========================  ==================================================
Counterexample               Failure
===========================  ==================================================
``model_no_group``           A PRET raised to LNG 2 and closed after
                             RX_TIMEOUT puts the partner in error abort. A
                             legal write whose data flit holds a read with
                             RTC 1 follows, and the partner credits 1 token
                             for the image and 2 for the write's total,
                             which reads as 2 above the image's (tokens above
                             the buffer depth, 7 steps, one fault)
===========================  ==================================================

Copies of this design in which the image may hold only one kind of packet
fail as listed below. Each was run once, at the sizes given.

===========================  ==================================================
Image and run                Failure
===========================  ==================================================
TRET, kind 7 at a buffer     A legal write fails at its image, and a second
of 4 flits                   write whose data flit holds a TRET with RRP at
                             the last acknowledged pointer and RTC 1 credits
                             a token above the depth (5 steps)
TRET, kind 1 at a buffer     A read fails its CRC, and a write whose data
of 3 flits                   flit holds a TRET with RTC 1 credits a token
                             above the depth (5 steps, one fault)
INIT request, kind 8         The image resets the link state of an end in
                             error abort while the partner runs, and sets
                             its tokens from the image's RTC (7 steps, one
                             fault)
INIT answer, kinds 2 and 6   The image ends INIT wait without the partner's
                             answer. After an lclk reset the partner then
                             takes the end's own request while it runs, and
                             after a START_RETRY outside the window the
                             token balance fails (3 to 5 steps, one fault)
START_RETRY, kind 8          The image starts a replay from the last
                             acknowledged pointer of data that the partner
                             has taken, and takes back tokens for entries
                             that are still in use (7 steps, one fault)
TRET or IRTRY with RTC 0,    The image's RRP acknowledges up to a flit inside
kind 8                       a packet of the retry buffer (7 to 17 steps,
                             one fault)
===========================  ==================================================

4.5 Response return
-------------------

The model of the first reorder buffer, which stored every flit of a
response, passed as planned. The model of the data-only buffer passes in all
three runs. Its three wrong designs fail as listed below, and each failure
has a counterexample among the test cases.

==========================  =================================================
Counterexample              Failure
==========================  =================================================
``model_entries_only``      Release waits for completed entries alone, and a
                            packet without entries for a later entry. Three
                            write responses take every tag and no entry, the
                            entry count never moves, and nothing is released
                            again (deadlock, 9 steps)
``model_gray_tags``         The slot counts are Gray-coded modulo 6. The
                            completed-slot count wraps from 5 to 0, all three
                            bits change, and lclk may sample any count
                            (26 steps)
``model_no_drain``          The cclk side opens after an lclk reset as soon
                            as its pipeline is empty. A response owed from
                            before the reset then reaches a slot that holds
                            no request or a new one (5 steps)
==========================  =================================================

The decisions for the specification are as follows.

#. Only free-running counters of a power-of-two modulus cross between cclk
   and lclk. The slot counts run modulo 128 (any TAGS up to 127), and the
   entry pointers modulo 256 over the 128-entry reorder buffer, which must
   therefore be a power of two in size. The slot index runs modulo TAGS on
   each side.
#. Completion counts slots as well as entries. The completed-slot count
   moves with the last entry of its slot, or alone for a slot without data,
   and crosses to lclk beside the entry count. A packet starts when its slot
   is seen complete, and each data flit waits until its entry is seen
   complete.
#. A slot's tag returns when its packet starts, since the header and tail
   fields are then held in the release registers. A new request may take the
   slot while the old response's entries are still being read.
#. Data flits read without waiting for the entry count also pass the run
   without resets, with the same states, because the slot count moves with
   the last entry and the entry count is seen on lclk by the time the header
   has left. The entry count is needed where a flit carries data together
   with the header, which the model leaves out (section 3.4).
#. The fields from which the header and tail are formed (SLID, error and
   poison) are written into the slot when the response arrives, before its
   completion, so a released header never carries another response's fields.
#. After an lclk reset the slots of owed responses stay allocated and the
   cclk side stays closed until every owed response has arrived and left the
   pipeline. Those responses are dropped, and allocation restarts at slot 0.
   A cclk reset leaves no response owed.
#. A response flit is counted as arrived when it is written. On the first
   buffer, counting it one stage earlier, at the tag lookup, still passed
   because the completion pointer takes two flops to reach lclk, and counting
   it at the input register let lclk release a cell before it was written
   (7 steps).

5 Results
=========

5.1 Runs
--------

The runs below were made with ``make model`` and its default of three
threads on a 15-core machine, with rumur 2025.02.02, the link runs at
commit 95b8bec and the response-return runs at commit 1ced1e9, after which
only the link model changed. Times are those reported by the verifier and
include, where it applies, the liveness check. ``link_no_group`` runs with
one thread.

==========================  ===========  ============  ======  ============
Run                         States       Rules fired   Time    Result
==========================  ===========  ============  ======  ============
``link_kind0``              103,428      299,504       5 s     no error
``link_kind1``              946,312      2,805,880     19 s    no error
``link_kind2``              257,522      794,688       5 s     no error
``link_kind3``              2,079,944    6,428,496     39 s    no error
``link_kind4``              1,138,444    3,336,872     21 s    no error
``link_kind5``              2,141,876    6,655,752     42 s    no error
``link_kind6``              524,480      1,590,314     9 s     no error
``link_kind7``              2,917,970    8,593,250     62 s    no error
``link_kind8``              5,590,448    16,873,496    104 s   no error
``link_reclaim_all``        89,729       197,089       1 s     error found
``link_answer_no_hold``     5,426        11,004        0 s     error found
``link_flit_framed``        223          322           0 s     error found
``link_room_unchecked``     484          735           0 s     error found
``link_close_late``         3,580        5,937         0 s     error found
``link_init_recount``       465          967           0 s     error found
``link_one_place``          1,506        2,919         0 s     error found
``link_kept_unproved``      7,671        14,354        0 s     error found
``link_kept_header``        71,794       155,093       1 s     error found
``link_no_group``           1,331        2,182         0 s     error found
``rsp_reset0``              780,000      3,534,960     162 s   no error
``rsp_reset1``              1,565,215    7,877,531     88 s    no error
``rsp_reset2``              1,563,857    7,871,308     87 s    no error
``rsp_gray_tags``           24,139       92,239        1 s     error found
``rsp_entries_only``        2,591        8,921         0 s     error found
``rsp_no_drain``            649          1,477         0 s     error found
==========================  ===========  ============  ======  ============

Every run gave the result it must give. The wrong designs other than
``link_no_group`` stop at their first error, so their counts vary from run
to run with the order in which the threads reach it. The whole of ``make
model`` took 21.7 minutes at commit 1ced1e9, compilation included, and the
link runs alone took 12.5 minutes at 95b8bec. ``rsp_reset0`` is the longest
run and spends most of its time in the liveness check, and ``link_kind8``
follows. Under the group rule kinds 1, 3, 4, 5 and 8 explore
fewer states than with release 1.4's rule (1,227,720, 2,500,040, 1,433,932,
2,557,898 and 8,825,780), because a receiver that frames flits alone no
longer moves its tokens or acknowledged pointer on other packets. Kind 7
explores the same number, because there a PRET or TRET in error abort only
moves forward what the CLEAR_ERROR sets. The rule for images framed alone
has a single RRP and RTC under the group rule, because its 400 instances
of the design without groups, tried in every state, made kind 7 take 96 s.

5.2 What the testbench must cover
---------------------------------

Every counterexample in section 4 becomes a directed test in which the
testbench plays the link partner. The model does not check the cycle timing
of the RTL, packets longer than 2 flits, or more than one fault at a time
other than a second error in a replay and a fault during bring-up. The link loopback bench covers
misframing, lost packets and flits, corrupted TRET, PRET, START_RETRY and
CLEAR_ERROR packets, errors in both directions and in a replay, and a cclk
reset that cuts a pass-through packet, each followed by a check that every
token has returned. In the case of the corrupted PRET, a one-flit packet is
offered one cycle later in each trial, so that one of them leaves just ahead
of the CLEAR_ERROR, and every replay must cover the range from the RRP of
the retry request to the last FRP sent before the CLEAR_ERROR. In the case
of the misframed header, a two-flit header is cut to one flit on an idle
link, and its data flit reads as a 9-flit header, so that framed by LNG
every replay's CLEAR_ERROR would fall inside a false packet. One retry
request must then end the error abort. The same bench resets each end alone
in traffic and both ends together, at INIT round trips of 10, 18, 70 and
150 cycles.

The five counterexamples of section 4.2 become the directed runs
``model_bringup_loss``, ``model_flit_framed``, ``model_room_overrun``,
``model_close_late`` and ``model_init_recount``, each described in its
trace. Those runs check the full-size cases that the model leaves out: an
LNG raised to 9 over several later packets, a closure of many flits, and
a one-flit condition decoded from a real CMD field.

The three counterexamples of section 4.3 become the directed runs
``model_two_images``, ``model_raised_replay`` and ``model_kept_header``,
with a write of 9 flits holding two images, a read raised to LNG 5 twice
over four control packets, and a PRET raised to the LNG of a proven write
ahead of its replay, with a TRET behind it.

The counterexample of section 4.4 becomes the directed run
``model_no_group``, a PRET raised to LNG 2 and closed after RX_TIMEOUT
followed by a 9-flit write that holds a read image with a high RTC. The
other failures of that section are run at full size, each discarded without
effect under the group rule: a TRET image after a write failed by the
one-flit check and after a read with a CRC error (bench runs
image_token_return and image_behind_error, link unit case 23), an INIT
request image in error abort (bench run image_init_request, link unit case
24), an INIT answer image in INIT wait (link unit case 28), and START_RETRY
images outside and inside the window (link unit cases 24 and 29). No run
puts an image's RRP inside a packet of the retry buffer, and none splits a
group's flits by a raised LNG or by idle cycles.

The response-return counterexamples are covered at the top level by the
write64 run, by a burst of reads that ends on a write response, after which
every tag must be free, by runs of each reset alone in mid-traffic, and by an
lclk reset with quadrant responses held past it and new requests in the
first cycle after the link is up again. The model does not check responses
of more than 2 entries, the offset of the data in the response flits, or the
header fields themselves. The directed runs response_fields and error_reuse
check those fields with error responses of each length, a poisoned response
and a slot reused after an error, and response_order and core_write_head
check release behind a write response and across a core reset.

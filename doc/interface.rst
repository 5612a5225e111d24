.. ============================================================================
.. interface.rst : ports, packets, protocol and registers
.. ============================================================================

===============================
Truckee-LSW interface datasheet
===============================

1 Overview
==========

Truckee-LSW is the link switch on the base die of a stacked-memory cube. It
takes 128-bit flits from four serial links, checks them, and routes each
request to one of the cube's four vault-quadrant controllers or on to another
link. Responses return through a tag table and a reorder buffer, so each link
receives the responses to its requests to this cube in request order. This
document gives everything seen at the block's ports and registers.

Bit 0 of a flit is its least significant bit. All fields are little-endian
within the flit.

2 Ports
=======

2.1 Link ports
--------------

Each of the four links (N = 0 to 3) has one receive and one transmit port on
lclk. A link partner delivers one flit per cycle while the valid bit is high
and cannot be held off, so the link ports have no ready.

=================  =====  =========  ============================================
Signal             Width  Direction  Meaning
=================  =====  =========  ============================================
``lnkN_rx_flit``   128    in         Received flit
``lnkN_rx_valid``  1      in         A flit is present in this cycle
``lnkN_tx_flit``   128    out        Transmitted flit
``lnkN_tx_valid``  1      out        A flit is present in this cycle
=================  =====  =========  ============================================

2.2 Quadrant ports
------------------

Each quadrant controller (N = 0 to 3) has a request port out of the block and
a response port into it, both on cclk.

======================  =====  =========  ==========================================
Signal                  Width  Direction  Meaning
======================  =====  =========  ==========================================
``qdN_req_flit``        128    out        Request flit
``qdN_req_valid``       1      out        A request flit is offered
``qdN_req_ready``       1      in         The controller takes the offered flit
``qdN_rsp_flit``        128    in         Response flit
``qdN_rsp_valid``       1      in         A response flit is offered
``qdN_rsp_ready[3:0]``  4      out        Bit L: a flit for link L is taken
======================  =====  =========  ==========================================

A request flit moves in a cycle in which ``qdN_req_valid`` and
``qdN_req_ready`` are both high. The block keeps a packet's flits together and
in order, and holds the flit and valid stable until the flit is taken.

The response port has one ready for each destination link, so the controller
can keep one queue for each link and a response for a busy link never waits
behind one for an idle link. The destination link of a response is bits 8:7 of
its tag field (section 3.4). A flit moves in a cycle in which
``qdN_rsp_valid`` is high and ``qdN_rsp_ready[L]`` is high, L being the
destination link of the packet that the flit belongs to. Once a header has
moved, the controller offers the rest of that packet's flits, in order, before
any other packet, and may drop valid between them. Between packets the
controller may change the offered header from one link's queue to another's in
any cycle. ``qdN_rsp_ready`` is driven from registers. A ready can fall in the
middle of a packet, and all four readies of a port can be low in a cycle, so
the controller must hold the offered flit until it moves. The block offers each
link to at most one quadrant in a cycle.

2.3 Register port
-----------------

The register port is on rclk and uses a four-phase request and acknowledge.

================  =====  =========  ==============================================
Signal            Width  Direction  Meaning
================  =====  =========  ==============================================
``reg_req``       1      in         Access request
``reg_wr``        1      in         High for a write
``reg_addr``      16     in         Byte address, bits 1:0 zero
``reg_wdata``     32     in         Write data
``reg_ack``       1      out        Access complete
``reg_rdata``     32     out        Read data, valid while ``reg_ack`` is high
================  =====  =========  ==============================================

The host raises ``reg_req`` with ``reg_wr``, ``reg_addr`` and ``reg_wdata``
stable, and holds them until ``reg_ack`` rises. It then lowers ``reg_req``, and
the block lowers ``reg_ack``. A new access starts only after ``reg_ack`` has
fallen. A status read crosses into the lclk or cclk domain by a four-phase
handshake, so it takes about seven rclk cycles, and waits while that domain is
in reset. A write to CONFIG, ROUTE or RX_TIMEOUT completes at once, also while
``lrst_n`` or ``crst_n`` is low, and its copy takes effect in each domain a few
rclk cycles later, or when the domain's reset ends. A write to an unused or
read-only address completes at once, and ``reg_rdata`` is zero for every
write.

2.4 Clocks, resets and test
---------------------------

==================  ===========  =========  =====================================
Signal              Width        Direction  Meaning
==================  ===========  =========  =====================================
``lclk``            1            in         Link clock, 1.125 GHz
``cclk``            1            in         Core clock, 1.25 GHz
``rclk``            1            in         Register clock, 100 MHz
``sclk``            1            in         Test clock, 100 MHz
``lrst_n``          1            in         lclk domain reset, active low
``crst_n``          1            in         cclk domain reset, active low
``rrst_n``          1            in         rclk domain reset, active low
``scan_mode``       1            in         Test mode
``scan_en``         1            in         Scan shift enable
``scan_in``         SCAN_CHAINS  in         Scan chain inputs
``scan_out``        SCAN_CHAINS  out        Scan chain outputs
``occ_lclk_en``     1            in         Capture pulses on lclk
``occ_cclk_en``     1            in         Capture pulses on cclk
==================  ===========  =========  =====================================

3 Packets
=========

3.1 Packet and flits
--------------------

A packet is one to nine flits. Its header is bits 63:0 of the first flit and
its tail is bits 127:64 of the last flit. Data fills the bits between them, so
a packet of one flit holds a header and a tail only, and a packet of L flits
carries L - 1 data flits of 16 bytes.

3.2 Header
----------

The header fields are given in the following table.

======  ======  ===========================================================
Bits    Field   Meaning
======  ======  ===========================================================
5:0     CMD     Command (section 3.4)
9:6     LNG     Packet length in flits, 1 to 9
18:10   TAG     Request tag, copied into the response
20:19   SLID    Source link at the host-facing cube
23:21   CUB     Cube ID of the request's target
57:24   ADRS    Byte address of a request; bits 7:6 select the quadrant
63:58   -       Reserved, zero
======  ======  ===========================================================

3.3 Tail
--------

The tail fields are given in the following table. Bit numbers are those of the
last flit.

=======  ===========  ======================================================
Bits     Field        Meaning
=======  ===========  ======================================================
71:64    RRP          Last good sequence pointer received from the partner
79:72    FRP          Sequence pointer of this packet's last flit
86:80    RTC          Running total of tokens returned to the partner
87       -            Reserved, zero
88       START_RETRY  IRTRY only: retry request
89       CLEAR_ERROR  IRTRY: the replay starts after this packet. INIT: answer
90       ANSWER       IRTRY: answer to a poll (section 4.3)
95:91    -            Reserved, zero
127:96   CRC          CRC-32 of the packet
=======  ===========  ======================================================

The CRC is computed over every bit of the packet, flit by flit from bit 0 to
bit 127, with the CRC field taken as zero. The generator polynomial is
04C11DB7 (hexadecimal), the register starts at all ones, each input bit is
XORed into bit 31 before the shift, and the result is not inverted or
reflected. A packet whose CRC field holds the complement of its CRC is
poisoned.

Inside the block the CRC field is not kept. A poisoned packet carries all ones
in its CRC field, and any other value means a good packet. Quadrant
controllers use the same convention. Every transmitter computes the CRC afresh,
and sends the complement for a poisoned packet.

3.4 Commands
------------

The commands are listed below. Requests and responses are data packets and
cost tokens. Link control packets are consumed by the receiver, never enter the
request buffer and cost no tokens. A packet is a link control packet only when
it is one flit long, so a longer packet with the CMD of one is data. IRTRY and
INIT are sent as groups of nine flits (section 4.3).

=========  ===========  ====  ===========  ======================================
Command    CMD          LNG   Sequenced    Use
=========  ===========  ====  ===========  ======================================
PRET       01           1     no           Acknowledge
TRET       02           1     no           Token return
IRTRY      03           1     no           Retry request or replay start
INIT       04           1     no           Link re-initialization
WR         08 to 0F     2-9   yes          Write of CMD - 07 data flits
RD         30 to 37     1     yes          Read of CMD - 2F data flits
RD_RS      38           2-9   yes          Read response
WR_RS      39           1     yes          Write response
ERR_RS     3E           1-9   yes          Error response, as long as the response it replaces
=========  ===========  ====  ===========  ======================================

A request with a CMD that is neither a read nor a write gets a one-flit
ERR_RS. A read of D data flits gets a response of D + 1 flits, so a 64-byte read (RD
with CMD 33) gets a 5-flit response and a 16-byte read a 2-flit response. The
block routes any other CMD value as a request. A header whose LNG is 0 or over
9 is a CRC error (section 4.3).

The block replaces the TAG of a local request by the link number in bits 8:7
and the tag slot in bits 6:0, and the quadrant copies TAG into its response.
The block forms the header and tail of the response that leaves (section 3.5).

3.5 Local responses
-------------------

The tag slot of a local request keeps its TAG, SLID and response length, and
the block forms the header of the response as it releases it. The header
fields of a local response are given in the following table.

======  ======================================================================
Field   Value
======  ======================================================================
CMD     ERR_RS if the request's CMD is neither a read nor a write, or if the
        quadrant answered with ERR_RS. Otherwise RD_RS for a response of
        more than one flit and WR_RS for a response of one flit.
LNG     The length that the request implies
TAG     The request's TAG as it arrived
SLID    The request's SLID as sent to the quadrant
CUB     The cube ID in CONFIG
ADRS    Zero
======  ======================================================================

The data flits are those of the quadrant's response, unchanged, and an ERR_RS
of more than one flit carries its data too. The response leaves poisoned when
the quadrant's response was poisoned. The link fields of the tail are the
transmitter's own (section 4).

Of a quadrant's response the block takes the TAG, the LNG, whether CMD is
ERR_RS, the data and whether the CRC field is all ones. It ignores CUB, SLID,
ADRS, the reserved header bits, any other command value and tail bits 95:64,
so a quadrant may leave them at any value. LNG frames the packet on the
response port and must be the length that the request implies (section 8).

4 Link protocol
===============

4.1 Sequence and acknowledge
----------------------------

Only data packets are sequenced: requests and responses, ERR_RS and
poisoned packets included. Every transmitter keeps an 8-bit write pointer.
Each flit of a data packet is stored in the retry buffer at that pointer,
which then steps by one, and the packet's FRP is the pointer of its last
flit. PRET, TRET, IRTRY and INIT take no retry buffer entry and carry FRP 0,
so every flit in a retry buffer cost a token. A receiver keeps the FRP of the
last data packet that passed its checks (its last good pointer), and expects
the next data packet of length L to carry FRP equal to that pointer plus L,
modulo 256. After initialization the last good pointer is FF and the write
pointer 0.

Each tail carries in RRP the sender's last good pointer for the other
direction. A replayed tail leaves with the current RRP and its CRC brought up
to date. RRP is taken from every data packet accepted in sequence, from
every PRET and TRET with a good CRC that is framed by its header, and from
every IRTRY group (section 4.3). The transmitter frees its retry
buffer up to and including RRP, and ignores an RRP outside its unacknowledged
window, which runs from the last acknowledged pointer to the write pointer
less one. A PRET is sent when the last good pointer has moved and no tail has
carried it for 16 cycles.

A transmitter holds at most 255 unacknowledged flits, one less than the
pointer space, so that a full retry buffer never reads as empty. It sends a
data packet of L flits only while the flits held plus L are at most 255. No
entry is kept in reserve for link control packets.

4.2 Tokens
----------

A transmitter holds one token for each free entry of the partner's 64-flit
request buffer, and sends a data packet of L flits only while it holds L
tokens. A replayed packet costs tokens like a new one. Link control packets
need no tokens, so a cube that owes tokens can always send them.

A receiver returns a token only when its request buffer's read side frees an
entry of a data packet that passed its checks: a CRC that is right, or the
complement for a packet poisoned at the source, an FRP in sequence and an LNG
in range. Entries of a packet whose verdict is still to come are held back,
even when a cut-through read has already freed them. The receiver returns no
token for a flit that it discards, and none for an entry of a failed packet
that it kept and closed poisoned, whether it failed its checks or was closed
with filler flits after RX_TIMEOUT. A data flit that arrives while the core
side is in reset is not written and counts as written and freed at once, so
a packet that passes its checks on the link returns all its tokens even when
a cclk reset cuts it.

The RTC of every packet but an INIT holds the running total,
modulo 128, of the tokens returned since the link was initialized. Each tail
that leaves adds the tokens owed then, at most 64, and a replayed tail leaves
with the current total and its CRC brought up to date. The receiver credits
the difference from the last total it has seen. It takes the total from every
packet framed by its header whose CRC is right, or the complement for a data
packet, one that fails on its FRP included, and from every IRTRY group. While
it frames each flit alone (section 4.3) it takes no other total. At most 64
tokens can be returned between two totals that it takes, so the next total
carries every token of a packet lost or skipped meanwhile. The RTC of an INIT
is the number of free request buffer entries (section 4.4).

Owed tokens leave in the next tail. A TRET is sent when 8 tokens are owed, or
any have been owed for 31 cycles, and no other packet takes them first. A
tail that follows another in the next cycle carries the total unchanged, and
its tokens wait for the tail after it.

4.3 Errors and replay
---------------------

A data packet fails when its CRC is neither right nor the complement, its
FRP is not the expected one, or its LNG is out of range. A link control
packet with a CRC or LNG failure also fails. The receiver frames packets by
the header as received, and a packet longer than one flit counts as data
whatever its CMD. The LNG of a failed packet may itself be wrong, so from
the flit after a failed packet the receiver frames each flit alone, until
it takes a group of IRTRY with CLEAR_ERROR. The flit after the one that
completes the group is framed by its header again.

A transmitter sends every IRTRY and every INIT as a group of nine identical
flits, one after another with no other flit between them. PRET and TRET are
single flits. What the transmitter ties to sending an IRTRY or INIT happens
as the first flit of its group leaves, and the next packet may follow the
ninth flit at once. Over every flit it receives, in every state and
whatever the framing, the receiver counts the flits in a row that each read
as an IRTRY or INIT of one flit with a good CRC and the same CMD,
START_RETRY and CLEAR_ERROR. Any other flit restarts the count, and cycles
without a flit leave it. The receiver takes a group at the flit that brings
the count to nine, acts on the fields of that flit, and starts the count
again at zero. No other IRTRY or INIT flit is acted on. A packet holds at
most eight flits after its header, and the header of a longer packet has an
LNG of 2 to 9, so data can stand only at the start of such a run. The ninth
flit of a run is therefore always one that the partner sent as an IRTRY or
INIT, whatever its data holds, and a flit lost to an error costs a repeat
of the group (below and section 4.4).

Two checks catch an LNG that an error has raised before the packet ends. A
data header whose LNG is greater than the free entries of the request buffer
fails at once as a packet of one flit, because a partner that keeps to its
tokens never sends one. While a packet is open, every flit after its header
is also checked as a packet of one flit. A flit whose LNG is 1 and whose CRC
field holds the CRC of that flit alone, or its complement when CMD is not 01
to 04, fails the open packet at that flit. The flit is discarded and not
acted on, and the open packet is closed with filler flits of zeros and a
poisoned tail as in section 4.5, so a link's own control packets framed into
a packet by a raised LNG never reach another link.

The data of a write is free, so a legal packet can hold such flits, and
random data holds one with a chance of about 2^-35 for each flit. The
receiver therefore follows the failed packet to its last flit by its LNG.
It acts on none of the flits after the one that failed it, and takes a
group of IRTRY with CLEAR_ERROR only after that last flit. At the last flit it checks
the packet's CRC and FRP as for a packet received whole. Only when both hold
does it keep the place of every flit in the packet that reads as a packet of
one flit, with the header's CMD, LNG, TAG, SLID and CUB. While the last good
pointer stands, a packet whose header holds the same five fields passes the
one-flit check at those places. Legal data thus costs one replay however
many such flits it holds, and one more for each error that fails such a
check before its replay arrives. A packet whose LNG an error raised keeps no
place, so its replay, raised again or not, passes no flit of the link's own
traffic, and a link control packet whose LNG an error raises ahead of the
replay does not match the kept header.

A receiver in the normal state that sees a failed packet:

1. keeps the flits of the packet that it has already written and marks its
   tail poisoned, so that a packet cut through to another link still ends.
   A failed packet of one flit is not written;
2. enters error abort at once and discards every later flit, returning no
   token for it, until it takes a group of IRTRY with CLEAR_ERROR;
3. sends a group of IRTRY with START_RETRY and RRP at its last good pointer
   once the read side has freed every entry of the failed packet, so at once
   for a failed packet of one flit;
4. repeats the request 515 cycles after the first flit of its group left,
   and every 515 cycles after that, while it stays in error abort, with
   nothing else sent on the port in the cycles of each repeat.

The read side may free the failed packet's entries only after local reads
ahead of them get tags, which the end's own transmitter frees as responses
leave with the partner's tokens. While the first request waits, the
transmitter therefore sends a poll, an IRTRY group with none of
START_RETRY, CLEAR_ERROR and ANSWER, after every 64 cycles of waiting. An
end answers every poll group that it takes with an IRTRY group with ANSWER
set. Both carry RRP and RTC, and the waiting end takes them from the answer,
so tokens and acknowledges reach it while it frames each flit alone.

IRTRY and INIT groups are acted on in every receiver state, so a retry
request is served while the receiver itself discards. Two errors, one in
each direction or one in a request and one in the packet that caused it,
therefore end in two independent replays. The one exception is the rest of
a packet failed by the one-flit check, up to its last flit by its LNG. A
PRET or TRET is acted on only when it is framed by its header, and while
the receiver frames each flit alone it acts on IRTRY and INIT groups and on
nothing else. Legal data that reads as link control packets thus never moves
the tokens or the acknowledged pointer, starts a replay or resets the link,
wherever it arrives.

A transmitter that takes a START_RETRY group with RRP = P inside its window
finishes the packet in progress. It then adds to its tokens the flits that it
has sent after P since the last replay began, which is (write pointer - P - 1)
modulo 256, or (replay read address - P - 1) modulo 256 when a new request
cuts a replay short. It sends a group of IRTRY with CLEAR_ERROR and replays
from P + 1 up to its write pointer. The tokens taken back cover the whole replay,
so a replay never waits for tokens. A START_RETRY whose RRP lies outside the
window starts re-initialization instead (section 4.4).

A data packet that arrives poisoned with good sequence updates the pointers
and tokens like a good one, is counted in LINK_ERRORS, and is dropped without
a retry.

4.4 Re-initialization
---------------------

A link is initialized by an exchange of an INIT request and an INIT answer,
each a group of nine flits (section 4.3). An INIT with CLEAR_ERROR set is an
answer, and any other INIT is a request. An end enters INIT wait when its
lclk reset ends, and when it takes a START_RETRY group whose RRP lies outside
its unacknowledged window (section 4.3). In INIT wait the receiver acts on
INIT groups alone, and frames each flit alone until it takes the first. The
transmitter sends a request as it enters INIT wait and every 64 cycles after
that until an answer arrives, each counted from the first flit of its group.
A request that waits for the core side leaves when the core side is out of
reset, and the next keeps the 64-cycle grid. An end answers every request
group it takes.
The action on an INIT group is given in the following table.

=================================  =====================================  ===================
State of the receiving end         Request                                Answer
=================================  =====================================  ===================
INIT wait                          Tokens taken from its RTC, answered,   Ends INIT wait
                                   hold entered
Running, in hold                   Tokens taken from its RTC, answered    Ignored
Running, not in hold               Link state reset, answered, hold       Ignored
                                   entered
=================================  =====================================  ===================

An end that leaves INIT wait on an answer sets its write pointer to 0 and its
last acknowledged and last good pointers to FF, clears its retry buffer and
error state, restarts its token total at 0, takes its tokens from the
answer's RTC and then sends a PRET. A request that finds the link running
outside hold resets the link state in the same way. The receiver does so at
once, and the transmitter finishes the packet in progress and resets as the
first flit of its answer leaves, taking its tokens from the request's RTC.
Packets held in the retry buffer then are lost. Because only a group counts,
data never starts a re-initialization.

An end that has answered a request, or has left INIT wait on an answer, is
in hold. It sends link control packets but no data packet and no replay,
and sends a PRET as soon as its answer has left and as it leaves INIT wait.
Hold ends with the first packet from the partner, after the end has left
INIT wait, that is not an INIT, is framed by its header or is an IRTRY group,
and has a good CRC, or the complement of its CRC for a data packet. A packet
with a bad CRC does not end hold. An answer still owed when hold ends is
not sent, because the partner has left INIT wait. A data packet never
leaves between the taking of a request that resets the link state and the
departure of its answer.

An exchange begins at an end when it enters INIT wait or takes a request
outside hold. The first INIT that the end sends in the exchange waits until
its core side is out of reset, and its RTC is the number of free request
buffer entries in that cycle. Every later INIT of the exchange, a repeated
request or answer, carries the same RTC. Tokens owed when the first INIT
leaves are dropped, because its RTC counts their entries as free, and
entries freed after it return their tokens in the running total, those of a
failed packet included.

An end in INIT wait sends nothing but INIT, and an end sends no data until
it has heard a packet other than INIT from its partner, which has then left
INIT wait. A request that the partner repeated before it took an answer
therefore arrives ahead of the partner's first other packet and finds the
answering end in hold, whether that end has left INIT wait or not. A
request may be repeated any number of times, the exchange holds for any
round trip, and no data packet is lost in it.

No INIT leaves while the receiver still has flits to write of a packet
begun before it, a closure by filler flits included, and the RTC of the first
INIT of an exchange counts them as written. A START_RETRY outside the window
ends the running state of the end that takes it, and its receiver closes a
packet that it is still writing at once, with filler flits of zeros and a
poisoned tail as in section 4.5. The late rest of that packet arrives in INIT
wait, where every flit is framed alone and none is written. The receiver
still takes a packet as running when its tail is sampled up to 3 cycles
after the flit that completes the START_RETRY group, and the transmitter can
still start a data packet whose header leaves up to 7 cycles after that
flit.

4.5 Open packets
----------------

If ``lnkN_rx_valid`` stays low for more than RX_TIMEOUT cycles in the middle
of a packet, the receiver writes filler flits of zeros and a poisoned tail to
close the packet. It then enters error abort and asks for a replay as in
section 4.3. The late rest is the next LNG less the received flits, whatever
they hold, and none of it is written. Of them only the flit that completes
an INIT group is acted on, and it ends the rest. The group count goes on
through the rest, which holds at most eight flits, so a group of nine that
arrives without a gap is completed after it and taken, and a replay that
follows a CLEAR_ERROR group is never taken into the rest. While the receiver frames each
flit alone after a failed packet (section 4.3), no packet is open and the
timeout does not apply.

A transmitter whose source, a pass-through FIFO or the response release, is
reset by a cclk reset in the middle of a packet sends the rest of the packet
as filler flits of zeros with an inverted CRC. The packet thus
ends poisoned, and the transmitter goes on to serve retry requests and new
packets. Timeouts are not counted in LINK_ERRORS.

4.6 Requirements on the link
----------------------------

The protocol relies on the link partner and the channel as given in the
following table. Round trips are counted from a packet leaving one end to
the other end's answer arriving back, in lclk cycles.

=================================  ==========================================
Requirement                        Reason
=================================  ==========================================
An lclk reset lasts longer than    Every packet in flight either way when it
a round trip                       starts is taken or dropped before it ends
A round trip is under 400 cycles   The CLEAR_ERROR group that answers a
                                   retry request arrives within the
                                   515-cycle repeat period with room for both
                                   groups, the packet in progress and the
                                   longest replay, 64 flits, so a repeated
                                   request means a lost request or
                                   CLEAR_ERROR and never crosses a replay
=================================  ==========================================

5 Routing
=========

A request whose CUB equals the block's cube ID is local and goes to the
quadrant that its address selects. Any other request goes to the link that the
route table gives for its CUB. A request that enters on a host-facing link gets
the number of that link in SLID. A response entering on any link goes to the
upstream link, except in the host-facing cube, where it goes to the link in its
SLID. A local request is sent to its quadrant only when it is wholly in the
request buffer, and is dropped if poisoned. A request or response for another
link is cut through as soon as its header is in the buffer.

A request or response whose output link is not initialized is dropped as it
is read, and its tokens are returned. A header whose CUB was corrupted on the
link is routed before its CRC is known, and this rule keeps such a packet
from holding the request buffer behind a link without a partner. A link
counts as initialized from the end of its first INIT exchange after an lclk
reset to its next lclk reset, as seen in cclk two or three cycles later. A
re-initialization after a START_RETRY outside the window (section 4.4) leaves
it initialized, so packets routed to the link meanwhile wait and leave after
the exchange. A request or response whose
output link is the link on which it arrived is dropped in the same way,
because in a chain such a route can only come from a corrupted header, and
forwarding it would let the packet pass back and forth between two cubes.

6 Ordering
==========

Responses to one link's requests to this cube leave that link in the order of
the requests. Responses from other cubes pass between whole packets, so the
host must match them by tag. Packets from one input to one output keep their
order. Where two inputs compete for one output, the rotating grant decides and
the order is free.

7 Registers
===========

The registers are listed below. Unused addresses read zero and ignore writes.

======  ================  ======  ================================================
Addr    Name              Access  Contents
======  ================  ======  ================================================
0000    ID                R       54524B01
0004    CONFIG            RW      2:0 cube ID, 5:4 upstream link, 11:8 host links, reset 00000100
0008    ROUTE             RW      Two bits per cube ID, cube 0 in 1:0
000C    RX_TIMEOUT        RW      7:0 idle cycles before an open packet is closed, default 32
0100    LINK_STATUS(N)    R       7:0 tokens held, 15:8 last good pointer, 16 error abort, 17 initialized
0104    LINK_ERRORS(N)    R       15:0 CRC and sequence errors, 31:16 poisoned packets received
0108    LINK_FLITS(N)     R       Flits sent, modulo 2^32
0200    CORE_STATUS       R       Tags in use for each link, 8 bits each
======  ================  ======  ================================================

Link registers of link N are at the address plus 10 (hexadecimal) times N.
Reserved bits read zero and ignore writes, so no register takes
``reg_wdata`` bits 31:16. LINK_ERRORS counts one error for each failed packet
outside error abort, and each poisoned packet once. Each count stops at
FFFF. CORE_STATUS counts for
each link the tags reserved by local requests and not yet returned. A tag
returns when its response starts to leave the reorder buffer. LINK_FLITS
counts every flit sent since the lclk reset.

8 Resets
========

Each domain has its own reset, which may assert at any time and is released
through a synchronizer in its domain. Each reset is carried, synchronized, into
the other side of every crossing that it touches, and both halves of each
crossing FIFO reset together. A port whose logic is behind such a crossing
stays closed until both halves are out of reset.

The configuration in effect in the lclk and cclk domains is a copy of the
registers (section 7). Each header is routed entirely by the old or entirely
by the new value of one write. A change made by more than one write passes
through the values in between, and a packet whose header is read meanwhile
is routed by them. A reset of either domain alone keeps its copy as
programmed, so packets after it are routed and answered by the programmed
configuration without a register access. Only ``rrst_n`` returns the copies
to the reset values.

The first transfer that each port takes after a reset ends is given in the
following table. Edges are rising edges of the named clock, counted from the
first edge at which the reset input is high. A transfer offered earlier is
not taken, and a register port request held from the release waits for the
edge given.

=======  ==============================  ==============================================
Reset    Port                            First transfer taken
=======  ==============================  ==============================================
lrst_n   Link receive                    First flit of an INIT group sampled at the
                                         fourth lclk edge
crst_n   Link receive, data written      Flit sampled at the first lclk edge after the
         into the request buffer         seventh cclk edge
crst_n   Quadrant response               Flit moving at the fourth cclk edge, with
                                         ``qdN_rsp_ready`` raised after the third
crst_n   Quadrant request                A waiting request offered at the 32nd to 35th
                                         cclk edge, never earlier
rrst_n   Register port                   ``reg_req`` sampled at the third rclk edge,
                                         ``reg_ack`` raised after the fourth
=======  ==============================  ==============================================

Each reset input passes a two-flop synchronizer, so its domain acts from the
third edge. The link receiver and the register port register their inputs
once more, which gives the fourth edge for the link and the acknowledge. A
cclk reset reaches lclk as a copy that is held four cycles after the
domain's reset and falls at the seventh cclk edge. It passes a two-flop
synchronizer in lclk and the receiver's own register, and a flit sampled at
the link port takes as many edges to reach the request buffer, so the first
flit written is the one sampled at the first lclk edge after the seventh
cclk edge. A local request also waits for the response return of its link
to reopen, which crosses to lclk and back. Each of the two crossings can
take one cycle more of its receiving clock with the phase of lclk against
cclk, up to 1.69 ns in all, so the first offer to a quadrant falls in a
range of four cclk edges.

The quadrant controllers are on cclk and are reset by ``crst_n`` together with
the block's cclk domain, so a cclk reset loses every outstanding request and
response. A quadrant controller returns exactly one response, of the length
that the request implies, for every request that it takes.

Requests and responses outstanding at an lclk or cclk reset may be lost,
but every packet that survives is exact. After an lclk reset the tag slots of
each link stay allocated until every response owed for the earlier requests
has arrived, and those responses are dropped. Allocation then restarts at slot
0, so a late response never takes the place of a new request's. A quadrant
may hold such a response as long as it needs, and the link's local requests
wait in the request buffer meanwhile. A request that arrives in the first
cycle after an lclk reset ends is discarded, because the link is not yet
initialized. After a cclk reset a request is answered once or not at all.

An lclk reset can cut a local request that is already being sent to a
quadrant. The block then ends it with zero flits and a poisoned tail, offered
at one flit per cclk cycle, so that with ``qdN_req_ready`` high they move in
consecutive cycles. The quadrant controller must not execute a poisoned
request and answers it with an ERR_RS of the implied length, which the block
drops. No other poisoned request reaches a quadrant.

9 Test modes
============

=========  =============  ===========  =====================================================
Mode       ``scan_mode``  ``scan_en``  Clocks
=========  =============  ===========  =====================================================
func       0              0            lclk, cclk, rclk
shift      1              1            sclk on every register
capture    1              0            two pulses of lclk or cclk, rclk registers on sclk
=========  =============  ===========  =====================================================

In func mode every output changes only on a rising edge of its own clock.
When ``scan_mode`` rises, lclk and cclk stop within four of their own cycles,
also when ``scan_en`` rises in the same sclk cycle. From then until
``scan_mode`` falls, the link and quadrant outputs change only on sclk rising
edges while ``scan_en`` is high, and on the two capture pulses of a capture.
A capture enable (``occ_lclk_en``, ``occ_cclk_en``) that is already high as
shift is entered gives no pulse before ``scan_en`` falls. The register port's
outputs change on sclk rising edges whenever ``scan_mode`` is high. The test
controller's sequences are given in the clock controller datasheet, section 4.

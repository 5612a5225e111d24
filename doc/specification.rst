.. ============================================================================
.. specification.rst : plan, floorplan and clocking of the switch
.. ============================================================================

=========================
Truckee-LSW specification
=========================

1 Design
========

Truckee-LSW is the link switch on the base die of a stacked-memory cube, one
per cube in a chain of up to eight cubes. It receives 128-bit flits on four
serial links and sends each request to one of four vault-quadrant controllers
or on along another link. Responses pass through a tag table and a reorder
buffer, so each link receives the responses to its requests to this cube in
request order. Ports, packets, link protocol and registers are defined in the
interface datasheet.

The block is one flat level, ``truckee``, in ASAP7, with about 86,000
synthesized cells and 20 SRAM macros (section 6.1). Hardened partitions were
rejected. At this size a
flat layout runs in minutes, one controller-rooted tree per clock holds skew
within 80 ps over the whole block, and no partition boundary has to carry
budgets for about 2,000 flit wires. Synthesis keeps the unit hierarchy in the
instance names for the floorplan.

2 Units and data flow
=====================

The block is built from the units in the following table.

==============  =====  ============  =================================================
Unit            Count  Clock         Function
==============  =====  ============  =================================================
``link_rx``     4      lclk          CRC-32 and sequence check, token and acknowledge
                                     extraction, routing by cube ID
``req_buffer``  4      lclk, cclk    64-flit buffer, parsing, tag and reorder
                                     reservation, crossbar request
``xbar``        1      cclk          8x8 crossbar, iSLIP-style allocator
``rsp_return``  4      cclk, lclk    Tag table, 128-entry reorder buffer, release
``link_tx``     4      lclk          Arbiter, pass-through FIFO, CRC-32, retry buffer
``reg_port``    1      rclk          Register port, configuration and status
``clock_ctrl``  2      lclk, cclk    Clock switch and capture pulses
``reset_ctrl``  1      all           Reset synchronizers and crossing resets
==============  =====  ============  =================================================

The crossbar ports are assigned as follows.

=====  ==============================  ===========================================
Port   Input                           Output
=====  ==============================  ===========================================
0-3    Request buffer of link 0-3      Request port of quadrant 0-3
4-7    Response port of quadrant 0-3   Link 0-3, to ``rsp_return`` if local, else
                                       to the pass-through FIFO of ``link_tx``
=====  ==============================  ===========================================

An output is held from header to tail. Each quadrant response port has one
ready per destination link (the interface datasheet, section 2.2), so the
quadrant controller keeps a queue for each link and a busy link does not block
an idle one.

2.1 Request path
----------------

``link_rx`` writes each flit into the request buffer and advances the
Gray-coded write pointer by one per flit. A packet that fails its CRC keeps its
written flits and gets a poisoned tail. Link control packets stop in
``link_rx`` and cost no tokens. The read side routes each header as in the
interface datasheet, section 5. A pass-through packet is cut through once its
header is readable. A local request waits until it is wholly in the buffer,
then reserves a tag and its response length in the reorder buffer before it
requests the crossbar. Tokens return as the read side frees entries, so the
64-flit depth is the credit held by the far end.

2.2 Response path
-----------------

``rsp_return`` keeps only the data of each response in the reorder buffer
and forms its header and tail at release from the tag table. A response of L
flits carries L - 1 data flits and takes as many reorder entries, so a
64-byte read takes 4 entries, a 16-byte read 1 and a write response none.
With 128 entries, 32 responses to 64-byte reads fit, as many as the 32 tags
allow. Slots and entries are allocated in a circle in request order and
freed in the same order, so no free list is needed.

Each slot of the tag table holds the fields listed below.

=============  =====  ==========================================================
Field          Bits   Written
=============  =====  ==========================================================
Base           7      At reservation, the first entry of the response
Length         4      At reservation, the response length in flits
Tag            9      At reservation, the host's tag
SLID           2      At reservation, from the request as sent to the quadrant
Error          1      At reservation, set for a request of no known command and
                      cleared otherwise; set when the quadrant's header is ERR_RS
Poison         1      Cleared at reservation, set when the quadrant's tail is
                      poisoned
=============  =====  ==========================================================

Flit k of a response of L flits keeps its upper half at entry base + k of
the upper register file and its lower half at entry base + k - 1 of the lower
one. Only the upper halves of flits 0 to L - 2 and the lower halves of flits
1 to L - 1 are written, so the header half of flit 0 and the tail half of the
last flit take no entry, and the first and last flits need no realignment at
release. The error and poison bits are written no later than the cycle in
which the slot completes.

Slots complete in circle order. The entries of the slot at the head complete
one per cclk cycle as both their halves are written, and the slot itself
completes once its last flit is written, at the earliest in the cycle of its
last entry. A count of completed entries and a count of completed slots both
cross to lclk in Gray code. A packet starts only when the slot count covers
its slot, and the upper half of each flit is read only when the entry count
covers its entry. A write response is therefore released in its turn, and a
write response that shares its base with a read never releases the read's
entry early. The slot's fields are copied at the start, which returns its
tag to cclk, and each entry returns once its lower half is read.

The header is formed as given below, and the other header bits are zero. The
tail carries all ones in its CRC field for a poisoned response and zero
otherwise, and the transmitter fills in its other fields.

=====  ===============================================================
Field  Value
=====  ===============================================================
CMD    ERR_RS if the error bit is set, else WR_RS for a length of 1 and
       RD_RS otherwise
LNG    The reserved length
TAG    The host's tag
SLID   The slot's SLID
CUB    The configured cube ID
=====  ===============================================================

The response switch offers each link to the quadrant whose header for that
link is the oldest. Among the quadrants that offer a header for link L, it
picks the one whose slot is nearest after the slot at L's completion pointer,
which ``rsp_return`` gives on cclk. The order of each pair of quadrants is
registered, so it follows the capture registers one cycle late. A header that
a spare offer has already brought in still goes out first, as the interface
datasheet's rules for the quadrant response port require.

2.3 Transmit path
-----------------

``link_tx`` chooses among replay, link control, released responses and
pass-through packets at packet boundaries. Each sent flit is stored in the
retry buffer at its 8-bit sequence pointer, and one entry is kept for a token
return. A replay reloads the read address from the partner's last good pointer
plus one and then increments it each cycle.

3 Memories
==========

Each memory is a kit macro behind a wrapper (``ram_req``, ``ram_rob``,
``ram_retry``). The macros are listed below.

==============  ======================  ============  =====  ===========  ==========
Use             Kit macro               Size (um)     Count  Write clock  Read clock
==============  ======================  ============  =====  ===========  ==========
Request buffer  ``fakeregfile_64x64``   8.36 x 28.0   8      lclk         cclk
Reorder buffer  ``fakeregfile_128x64``  8.36 x 33.6   8      cclk         lclk
Retry buffer    ``fakeram_256x128``     16.72 x 84.0  4      lclk         lclk
==============  ======================  ============  =====  ===========  ==========

Two register files hold the halves of a flit, so each link has five macros,
8 x 234.1 + 8 x 280.9 + 4 x 1,404.5 = 9,738 um2 in all. Pins are on one edge on
M4, and M5 to M7 route over the macros. A reorder entry holds 16 bytes of
response data and never a header or tail, and each of its two register files
has its own write and read addresses (section 2.2). The kit's models of the
two-clock register files have the wrong ports, so the project writes its own
behavioural models. The kit has only a typical Liberty view, so sign-off derates the macros
by 10% and figures that rest on them are estimates.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The clocks are listed below. lclk, cclk and rclk are mutually asynchronous.

=====  ====================  ================  ==============================  ==========
Clock  Period                Source            Clocks                          Setup /
                                                                               hold
=====  ====================  ================  ==============================  ==========
lclk   888.8 ps (1.125 GHz)  Link PLL, PCS     Links, retry buffers, release,  30 / 8 ps
                                               request buffer writes
cclk   800 ps (1.25 GHz)     Memory PLL        Crossbar, quadrant ports, tag   30 / 8 ps
                                               tables, request buffer reads
rclk   10 ns                 Asynchronous      Register port                   200 / 8 ps
sclk   10 ns                 Test controller   Shift, rclk-domain capture      200 / 8 ps
=====  ====================  ================  ==============================  ==========

4.2 Resets
----------

Each domain has an active-low reset (``lrst_n``, ``crst_n``, ``rrst_n``),
released through a synchronizer in its domain. Registers use synchronous reset
from those synchronizers, because ASAP7 scan flops have no asynchronous reset.

Each reset is carried into the other domains, both halves of a crossing reset
together, and a port stays closed until both halves behind it are out of
reset. In ``reset_ctrl`` the copy of an lclk or cclk reset sent to the other
fast clock is held for 5 source cycles after the reset ends, and the copy sent
to rclk for 41. With a cclk source that is 4.0 ns against three lclk periods
(2.67 ns), and 32.8 ns against three rclk periods (30 ns). The receiving
synchronizer adds 2 to 3 receiving cycles.

At each crossing of ``req_buffer`` and ``rsp_return`` the half whose domain
enters reset closes at once and raises a flag to the other half. Its crossing
counters neither step nor clear while it is in reset. The other half closes 2
to 3 of its own cycles after the flag rises. Both halves clear their counters
only from the second cycle after the reset ends, while the flag still stands,
and the flag falls 8 cycles after the reset ends. The far half therefore never
samples a count that jumps, and what it does before it closes rests on counts
that were true when it acted.

The outcome of a reset of one domain alone is given below.

==========  ==============================================================
Reset       Outcome
==========  ==============================================================
``lrst_n``  Link state and all buffers are flushed, and each link
            re-initializes (the interface datasheet, section 4.4)
``crst_n``  Packets in the request and reorder buffers are lost and their
            tokens returned, and the links stay up
``rrst_n``  Registers return to reset values, and traffic continues
==========  ==============================================================

4.3 Clock controllers
---------------------

lclk and cclk each pass through a ``clock_ctrl`` whose output roots that
clock's tree. The clock path holds two gates and an OR cell. One gate passes
the fast clock, the other sclk, and a gate opens only after the other has
closed. In capture the fall of ``scan_en`` is synchronized to the fast clock,
and the domain whose ``occ_*_en`` is high receives exactly two full-rate
pulses. The first comes on the 5th fast rising edge after ``scan_en`` falls,
or the 6th when the synchronizer resolves late. rclk registers take sclk while
``scan_mode`` is high.

sclk enters on the north edge 0.8 um east of the cclk pin, over the cclk
controller and about 1.3 um from the lclk pin. One root buffer beside the
pin drives both sclk gates, the controllers' sclk synchronizers and the
rclk select, and each sclk gate is the same cell as the fast gate beside it.
The sclk leg through a controller is therefore within about 10 ps of the
fast clock's leg, and shift mode has nearly the insertion delay of func
mode.

The 15 flops of each controller are left off the scan chains. The test pins
must change only while sclk is low, ``scan_en`` must rise at least 3 sclk
cycles after ``scan_mode``, and sclk must run 2 cycles with ``scan_mode`` low
after power-up (the clock controller datasheet, section 6).

4.4 Modes
---------

Each mode has its own constraints, as listed below.

=======  =============  ===========  ==================================================
Mode     ``scan_mode``  ``scan_en``  Clocks timed
=======  =============  ===========  ==================================================
func     0              0            lclk, cclk, rclk
shift    1              1            sclk on all registers
capture  1              0            lclk or cclk at full rate, one per pattern, and
                                     rclk registers on sclk
=======  =============  ===========  ==================================================

Insertion delay, from the clock pin through the controller to each sink, is
limited to 350 ps in every mode, for lclk and cclk in func and capture and
for sclk into both fast trees in shift. Skew within each fast tree is
limited to 80 ps in every mode. The rclk tree passes no controller, and its
insertion is reported without a limit. Each two-clock SRAM is a sink of both
fast trees.

5 Crossings
===========

The crossings and their schemes are listed below.

==================================  =============  ======================================
Crossing                            Direction      Scheme
==================================  =============  ======================================
Request buffer write pointer        lclk to cclk   Gray, one step per flit
Request buffer read pointer         cclk to lclk   Gray
Reorder completed entries           cclk to lclk   Gray, one step per cclk cycle
Reorder completed slots             cclk to lclk   Gray, one step per cclk cycle
Tag table fields of a slot          cclk to lclk   Held, taken behind the slot count
Release pointer, released tags      lclk to cclk   Gray of free-running counters
Pass-through FIFO, 8 flits          cclk to lclk   Gray pointers qualify flop data
Configuration and status            rclk and back  Toggle handshake, data held
Domain resets                       all            Synchronizer, then crossing flush
==================================  =============  ======================================

Each crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
400 ps with ``set_false_path -hold`` and a written reason. A Gray pointer can
step on two successive source edges, so the bus must arrive within one source
period less the skew of both trees, 800 - 2 x 80 = 640 ps for cclk. The 400 ps
bound leaves 240 ps for the synchronizer's setup and further margin.

Only free-running power-of-two counters cross, and the slot index runs modulo
TAGS on each side. The fields of a slot are written at its reservation and as
its response arrives, and are read on lclk only once the completed-slot count
covers the slot. They do not change again until the released-tag count has
returned the slot to cclk. A Gray count modulo 96 would wrap from 95 to 0 (1110000 to
0000000) with three bits changing, and a sample taken mid-change could free
tags still outstanding.

6 Sizing and throughput
=======================

6.1 Tags and cells
------------------

TAGS, the outstanding tags per link, was planned at 64 and is accepted from 32
to 96. It is set after the first synthesis to bring the placed cell count
nearest 50,000, and the design must work at any value in that range. The
first synthesis gave 89,710 cells at TAGS 64, so TAGS is 32, the value nearest
the planned size, which gave 79,303 cells and 86,356 placed cells (run
records s1, s2 and p1).

The planned cell count by unit is given below with the count of the first
synthesis at TAGS 64.

=========================================  =====  ==========  ===========  ===============
Unit                                       Count  Cells each  Total cells  Synthesis, each
=========================================  =====  ==========  ===========  ===============
``link_rx``                                4      2,000       8,000        2,550
``req_buffer``                             4      800         3,200        1,200
``xbar``                                   1      5,600       5,600        10,291
``rsp_return`` at 64 tags                  4      3,500       14,000       6,700
``link_tx`` with pass-through FIFO         4      3,600       14,400       8,201
``reg_port``, controllers, synchronizers   1      2,500       2,500        1,160
Total before repair and clock buffers                         47,700       89,710
=========================================  =====  ==========  ===========  ===============

The plan did not count the pass-through FIFO's 1,024 data flops in each
transmitter, the two CRC-32 trees of each link over 128 bits a cycle, or the
crossbar's registered quadrant inputs and spare output registers.

The planned size is therefore corrected to the synthesis at TAGS 32 that the
RTL freeze was laid out from: 85,822 cells at the floorplan (run p9). The
50,000 placed cells of the statement of work were an estimate from the unit
budget above and are not a limit. The
sign-off's size check holds synthesis to 1.5 times the 100,000 planned cells
of its limits, and no other cell limit applies. The RTL after the changes of
section 9.3 gives 89,192 cells at the floorplan (run so7). The cells that
the layout adds after the floorplan are broken down by kind in the
following table.

======================================  =======  =======
Kind (``make cell-kinds``)              Run p9   Run so7
======================================  =======  =======
Hold buffers at port inputs             1,403    1,154
Hold buffers at SRAM inputs             1,862    2,228
Hold buffers at register inputs         2,783    3,049
Other timing repair buffers             6,052    6,127
Buffers on the ports                    2,155    2,150
Logic restructured by repair            1,381    918
Clock tree cells                        1,094    1,143
Scan enable tree and scan port buffers  987      1,023
Tie cells                               1,060    1,060
Synthesized cells removed by repair     -1,579   -1,129
Added less removed                      17,198   17,723
Synthesized                             85,822   89,192
Final                                   103,020  106,915
======================================  =======  =======

Taps and end caps (8,011 cells) are outside these counts. Hold repair at port
inputs and SRAM inputs follows from the port budgets, which count from the
mean clock arrival, and from the SRAMs' write data, which is launched on the
same tree as the macros' write clocks.

6.2 Throughput
--------------

The reorder buffer stores only response data, and the header and tail of each
response are formed at release from its tag slot. A 64-byte read takes 4 of
the 128 entries, a 16-byte read 1 and a write response none, so the buffer
holds 32 responses of 64-byte reads, as many as TAGS of 32 allows. A link
sends 950 response flits per 1,000 lclk cycles only if the slot and space of
a response return on average within 32 x 5 / 0.95 = 168 lclk cycles (150 ns)
of its reservation. With the header stored as well, 25 responses fitted and
the loop had to close within 132 lclk cycles (117 ns).

Two waits add to the round trip of a response alone.

* Each quadrant answers a quarter of the reads of every link, so at the goal
  each quadrant response port carries 4 x 0.95 x 1.125 / 4 / 1.25 = 0.855
  flit per cclk cycle, and responses queue there.
* Space is freed in request order, so a response waits for the slowest
  earlier response of its link. With quadrant latencies spread from 4 to 112
  cclk cycles, this wait is the largest term of the loop.

The loop below was measured in the workload run on the RTL of run so5, before
the storage change, with 25 responses of 5 flits. It is averaged over about
3,400 responses of all four links.

==============================================  =======
Stage                                           ns
==============================================  =======
Reservation to the quadrant request port        1.8
Quadrant latency                                47.3
Wait at the quadrant response port              20.1
Port to the reorder buffer, 5 flits written     5.7
Wait for earlier responses                      55.1
Completion to release of the last flit          9.2
Reservation to release                          139.1
==============================================  =======

The release pointer takes about 4 cclk cycles more to free the space for the
next reservation, so 25 responses take about 143 ns, which gives the measured
789 flits per 1,000 lclk cycles.

A closed-loop estimate (``make estimate``) runs the traffic of the workload
at both clocks. Each link reserves while the counts seen on cclk allow, its
requests go to random quadrants whose request ports are ready 90% of the
time, and each response returns after a latency spread evenly from 4 to 112
cclk cycles. Completion moves one entry per cclk cycle in request order, the
counts cross through two flops each way, and release sends one flit per lclk
cycle. With the stored header, a response is released as its flits complete.
With data entries, it waits until its slot and all 4 entries are seen
complete. The present switch is the crossbar's RTL with the quadrant
controllers of the testbench. The matcher starts a packet in any cycle in
which a quadrant port and a link output are both free. With the storage of run
so5 and the present switch, the estimate gives 805 flits and a loop of
138.5 ns against the 789 and 139.1 ns measured, so it reads about 2% high.

The estimate gives the figures below, as the fewest response flits of any
link per 1,000 lclk cycles over 200,000 cycles.

==============================================  ==============  ===============
Switch                                          25 responses    32 responses
                                                of 5 flits      of 4 entries
==============================================  ==============  ===============
No queueing at the quadrant ports               992             1,000
Matcher, random order                           881             929
Matcher, oldest response of each link first     912             960
Present switch                                  805             854
==============================================  ==============  ===============

The figures are those of ``make estimate``, at seed 1 of the model as it
stands at release 1.1. Over ten seeds the present switch gives 848 to 854
at 32 responses, 851.9 on average (run t4).

On the storage of run so5 the estimate gives 992, 881 and 912 for the three
designs that the first estimate put at 980, 858 and 883.

With neither tags nor space binding, the estimate needs 31 outstanding
64-byte responses per link for 950 with the oldest-first matcher, 36 with the
random matcher and 57 with the present switch. The 32 responses of the
changed storage therefore reach the goal only with the oldest-first matcher,
and then with about 1% of margin, less than the estimate's own error of about
2%. The matcher can start any waiting response at once, which the quadrant
port does not allow as it stands. A switch that sees only the header each
quadrant offers, a cycle late, serves the oldest of those headers and
otherwise offers a free output to the quadrant of the link's oldest
outstanding request gave 852 in the same estimate, no more than the present
switch. Told also which links each quadrant holds responses for, the same
switch gave 931.

The RTL takes the data-only storage and the oldest-first switch at the
quadrant port as it stands. Its workload run gives 832 response flits per
1,000 lclk cycles in ``make bench`` and 833 in the sign-off's run of the
bench (run so7), against the 852 estimated, so the goal of 950 is not
met. The port offers one header per quadrant, and a response whose link
output is busy holds the other responses of its quadrant behind it, so the
switch cannot start the link's oldest response when that response waits
behind another link's. Reaching the goal needs a quadrant port that tells
the switch which links its queue holds responses for (931 estimated) or that
offers every waiting response (960 estimated), which changes the quadrant
controller's interface.

The figures rest on the quadrant controllers of the testbench, because the
interface datasheet leaves a controller free to choose which link's header
it offers between packets, and other legal choices give other figures. In
the workload run every link partner sends 64-byte reads (RD with CMD 33) to
random quadrants of this cube with no idle cycle between packets, and frees
its own buffer entries as fast as flits arrive. Each quadrant controller
behaves as follows.

* Its request port is ready in 90% of cclk cycles, drawn afresh each cycle.
* It answers each request after a latency drawn evenly from 4 to 112 cclk
  cycles, and then holds the response as complete in a queue for its link,
  in the order of completion.
* Between packets it offers the oldest complete response of one link. It
  keeps that header while the link's ready is high, or while no link for
  which it holds a complete response is ready, and otherwise moves to a link
  drawn at random from the ready links for which it holds one. It chooses
  from the readies of the same cycle, which the block drives from registers
  (interface datasheet, section 2.2), not from those sampled at the clock
  edge before.
* Once a header has moved, the response's other flits are offered in
  consecutive cycles, with no gap, and the offer never changes inside a
  packet.

The 16-byte read and 64-byte write runs use the same controllers, the write
run with request ports ready in every cycle.

A fourth attempt estimated such a port: each quadrant shows, for every link,
the head of its complete responses for that link whose header has not been
sent and whose request came first, and the response switch matches links to
quadrants oldest head first, with the heads registered at the port, dated in
a second stage, a three-flit skid at each quadrant input and a taken head
ignored for the pipeline's depth. The estimate gives 966 (ten-seed mean
966.4), and 970.1 with a response's slot and entries given back as its
header is read. The gate for building it was 970, 950 times the estimate's
bias against run so7; measured in the same model, where release 1.1's switch
now gives 851.9, the bias is 1.023 and the gate 972, so both miss it and
predict 945 and 949 in the bench. The port is not built, and release
1.1's RTL stands. Run t4 also drew gaps before 10% of data flits and request
ports ready 75% of cycles, which it took for the workload's traffic. The
workload run has neither, as listed above, so its figures with gaps do not
bear on the goal. The record of run t4 lists every variant.

The attempts on this goal and their figures are listed below.

================================================  =============================  ====================
Attempt                                           Figure                         Source
================================================  =============================  ====================
Specified buffer, present switch                  789 measured, 780 in so5       Workload run, so5
Switch that corrects its offers from the port     785 measured, taken back       Run s3
Specified buffer, no queueing at the ports        980 estimated                  First estimate
Specified buffer, matcher that sees every queue   858 estimated                  First estimate
Same matcher, oldest response first               883 estimated                  First estimate
Data-only storage, oldest-first matcher           960 estimated                  Closed-loop estimate
Data-only storage, oldest-first at the port       852 estimated, 833 in so7      Estimate, so7
Response heads at the ports, oldest-first match   966 estimated, 945 predicted   Estimate, run t4
================================================  =============================  ====================

A 16-byte read returns 2 flits, and TAGS binds instead at 2 x TAGS flits per
round trip. At TAGS of 32 that is 64 flits, about half a flit per cycle for a
round trip of 125 lclk cycles. The reorder buffer would bind 16-byte reads at
128 responses, so a TAGS up to 128 would raise this figure.

Sustained 64-byte writes over all quadrants are limited near 0.7 flit per lclk
cycle by head-of-line blocking in each link's single request queue. This is
accepted, because one buffer per link holds the far end's whole credit. A write
response takes a tag slot and no entry.

6.3 Pass-through latency
------------------------

Pass-through latency, from the first flit in to the first flit out without
contention, is limited to 18 ns. The budget below takes the worst synchronizer
phase and leaves 4.39 ns of margin.

==============================================  =======  =====
Stage                                           Cycles   ns
==============================================  =======  =====
Receive decode, request buffer write            2 lclk   1.78
Write pointer synchronization                   3 cclk   2.40
SRAM read, header decode, crossbar request      2 cclk   1.60
Allocation, traversal to the output register    1 cclk   0.80
Pass-through FIFO write                         1 cclk   0.80
Pointer synchronization into lclk               3 lclk   2.67
Arbitration, second flit in the FIFO            2 lclk   1.78
Tail fields, CRC stage, output register         2 lclk   1.78
Total                                                    13.61
==============================================  =======  =====

6.4 Critical paths
------------------

The single-cycle paths that set the clock are the retry buffer's address
reload-or-increment and SRAM read, the allocator's grant to the output select,
and the CRC-32 state update. The tag lookup takes two cclk stages.

7 Floorplan
===========

7.1 Outline and regions
-----------------------

The outline is a 1.6:1 rectangle at 52% utilization, counted as cell and macro
area over core area at the floorplan. The plan counted about 14,100 scan flops
at 0.36 um2 and about 38,000 other cells, 9,500 um2 in all, for a core of about
243 x 152 um. The outline is recomputed from each synthesis. The synthesis of
today's RTL has 13,871 um2 of cells and 9,738 um2 of macros, so the core is
23,609 / 0.52 = 45,400 um2, or 269.6 x 168.5 um.

The crossbar's 16 buses of 129 wires (about 2,070) must meet in one place.
Along a horizontal band, 1,030 of them would cross every column, against about
1,090 tracks of M4 and M6 in 30 um. The crossbar therefore sits between the
link columns, about 40 um wide in the plan. Each side brings the buses of two
links, about 520 wires, over 60 um or more of height, under a quarter of the
2,190 M4 and M6 tracks there. The quadrant buses enter from the south strip.
A fence that held the crossbar to the column overflowed along its sides, so
the crossbar is left to the placer between the link columns (run record p0).

The regions are given below. Links 0 and 1 lie west of the crossbar.

====================  =========================================================
Region                Contents
====================  =========================================================
Central column        Crossbar, with the clock controllers and ``reg_port`` at
                      the north end
Link column, north    Retry RAM outside, a 10 um channel, reorder pair over
                      request pair, tag table beside the reorder pair
Link column, middle   Request buffer read side, pass-through FIFO, release
South strip, 25 um    Receiver and transmitter pin stages and quadrant port
                      registers, each over its own pins
====================  =========================================================

A link column is (269.6 - 40) / 4 = 57.4 um wide, of which the macros and
channel take 16.72 + 10 + 8.36 = 35.1 um.

7.2 Macros
----------

The macros stand from the north edge down, on a 2.16 um grid in y, the common
multiple of the row height and the M4 pitch, so that their M4 pins lie on
tracks. Their pins face the crossbar, so the west columns are mirrored. In x
each macro is placed so that an M5 track passes 12 nm outside its pin edge.
Where a track passed over the pins themselves, the router's vias reached into
the macro and broke spacing to its M4 supply bars (run record p2). Rows stop
1.08 um beside and 2.16 um above and below each macro.

7.3 Pins and the south strip
----------------------------

The 2,084 flit pins sit on the south edge in the order link 0, quadrant 0,
link 1 and so on to quadrant 3, each port in the order of its PCS lanes or
controller bits, alternately on M5 and M7. Register, clock, reset and test
pins are on the north edge within 80 um of the clock pins.

A south port's register is the one register that each of its bits reaches
through buffers, inverters and at most one gate, and that drives nothing but
the port. Each interface's registers are held in a region over its own pins,
at 50% density and at most 25 um tall, during global placement. The
registers are then legalized inside their regions and fixed there, and the
regions are dropped, so that repair and hold buffers can stand beside the
registers. Every port that switches gets a buffer at its pin ahead of global
placement, the scan ports at stitching.

7.4 Scan chains
---------------

Flops are swapped for their scan twins after the floorplan, and chained by
location after global placement. Each domain's flops are cut into vertical
stripes, one a chain, which runs down one half of its stripe and up the other,
so that both ends lie near the north edge. No chain ends on a synchronizer's
first stage. ``scan_en`` reaches the flops through a tree of buffers with at
most 24 loads each, which the repairs leave as built. Within its stripe a
chain keeps the flops of each bank's clock gate together, at the place of the
first of them (section 7.9). The test enable of each bank's clock gate joins
the scan enable tree just ahead of the first flop of its bank in chain order,
and counts against the 24 loads. The 30 flops of the controllers stay off the
chains with their scan inputs tied low.

The RTL has 50 scan port pairs. The layout of release 1.5 (run so16) chains
21,813 flops in 50 chains of at most 450 flops, as listed below.

======  ======  ======================  ===============  ============
Domain  Flops   Chains at 450 flops     Chains used      Flops each
======  ======  ======================  ===============  ============
lclk    8,216   19                      19               432 or 433
cclk    13,434  30                      30               447 or 448
rclk    163     1                       1                163
======  ======  ======================  ===============  ============

7.5 Clock trees
---------------

Each of lclk and cclk is built from its controller's output, and rclk from
its select, with SLVT buffers (BUFx4 to BUFx12f, a BUFx16f at the root) and a
skew bound of 60 ps, which keeps 20 ps of the 80 ps limit for routing. Clock
nets take twice the width and spacing on M5 to M7, where the trunks run,
because the farthest sinks are about 270 um from the clock pins.

The SRAM clock pins are taken off before the trees are built, because the
tree builder would put every SRAM on one tree of its own, clocked well ahead
of the registers. Each pin then gets a buffer of its own, driven from the net
that feeds the leaf buffer of the nearest register of its domain that no
bank's clock gate stops. Each two-clock macro is so on both trees. The SRAM
clocks run free: the tree stage fails if any SRAM clock pin has a bank's
clock gate in its fan-in (``make sram-clock-check`` runs the same check on a
later stage, and its self-test moves a pin below a gate).

The 160 bank clock gates stand in the trees as leaf drivers of their banks.
A gate's clock leads its flops by the tree below it, so each gate takes the
place of a buffer level and adds none. In func, shift and capture at SS the
insertion delay through the controller and a gate stays within 350 ps, and
gated and free sinks are balanced within 80 ps of skew.

sclk gets no tree beyond its root buffer. The tree builder balances every
branch behind a gate against the rest of its clock, and in run p9 it strung
four buffers ahead of the controllers' sclk gates to match the rclk select
and the rclk tree behind it, which cost 108 ps at SS in shift. Every sclk
sink (both sclk gates, the four synchronizer flops of the controllers and
the rclk select) is therefore hung on the root buffer once the trees are
built, the root buffer stands just below the controllers under the sclk
pin, and the buffers left without a load are removed.

In shift every register takes sclk, the fast trees through their controllers
and the rclk registers through the rclk select. The rclk tree alone would
clock its registers about 150 ps ahead of the lclk and cclk registers that
they feed, and of the test controller's mean arrival. Buffers at the rclk
root therefore delay that tree until its mean shift arrival at SS is within
10 ps of the fast trees'. rclk runs at 10 ns and its crossings are bounded
without clock latency, so the delay costs rclk nothing.

The clock report gives insertion and skew by tree, clock, mode and corner,
and fails a fast tree over either limit in any mode.

Timing is repaired at SS and FF together, in the func and shift modes, from
the tree on. Hold repair keeps 5 ps in hand, and the delay cells (HB1 to HB4)
are free for it, since one takes the place of two or three buffers.

7.6 Routing
-----------

Signals route on M2 to M7, with M1 for pin access, and clock trunks on M5 to
M7. Global routing keeps 25% of M2 and M3, 15% of M4, 10% of M5 and M7
in hand, and nothing of M6. The placer's congestion estimate keeps 15% of
M5, the value at which placement and the tree were settled. A reserve is taken in whole tracks of a 0.57 um
gcell, which holds 15 M2 tracks and nine M6 or M7 tracks, so 25% keeps four
M2 tracks and 10% one M7 track. Over the macros only M5 to M7 are free, so
the inner stacks are crossed on M6 alone, where no cell pin needs room. The
placer swells cells in congested spots until their routing demand is 90%
of capacity. Detailed routing starts only from a global route with at most
one edge over by one track (run p14). An ECO stage then repairs slew, capacitance, setup and hold on
extracted wires, with the standing cells locked, and routes afresh each net
that the router left with a violation.

7.7 Power
---------

The power grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7
straps at 5.4 um and an M8 and M9 mesh at 8 um. The macros' thin M4 supply
bars join M5 straps of their own, 0.216 um wide at a quarter of the core's
pitch, which join the M6 straps. One core strap a net over each register
file left 3.3% of drop at the request RAMs (run record p4), and M7 straps
at 10.8 um left some of those 8.36 um wide RAMs with no M7 strap of a net
above them (run record p9). The bumps of each supply stand on a 40 um grid,
the two supplies offset by half a pitch. Straps of one net are 8 um apart on
M9, and each bump is centred between two of them, so that its 16 um pad
covers both. Static drop is planned within 2%, with SRAMs at 3 mW for each
256x128 and 2 mW for each two-clock macro, 44 mW in all. The sign-off feeds
each rail at five points along each strap under each bump
(``signoff/truckee.power.toml``).

7.8 Power and clock gates
-------------------------

Release 1.1 takes 223.1 mW at TT in the sign-off's workload run (run g1).
Its split by the sign-off's groups and by kind of cell is given below.

=====================================  =========  ========
Group                                  Cells      mW
=====================================  =========  ========
SRAM macros, Liberty                   20         117.2
SRAM macros, statement of work         20         44.0
Registers                              21,275     34.1
Clock tree, leaf level                 1,013      12.9
Clock tree, upper levels, controllers  134        2.6
Synthesized logic                      66,784     8.1
Timing repair and port buffers         8,277      3.1
Hold buffers                           6,431      0.9
Standard cells in all                  106,915    61.9
=====================================  =========  ========

The kit's SRAM Liberty charges about 1.345 pJ on every edge of each SRAM
clock pin, read or not, which gives most of the macros' 117.2 mW. That is a
property of the models, not of the design. The statement of work figures
SRAM power at 3 mW for each 256x128 and 2 mW for each two-clock macro, 44 mW
in all, and the sign-off adds these figures to the models'. The SRAM clocks
therefore run free, and power is judged on the standard cells
(``power_mw - macro_power_mw``), 61.9 mW in release 1.1. With the SRAMs at the
statement of work's figures the block takes 105.9 mW.

Every flop takes an edge on each cycle of its clock, and a register with a
load enable holds its value through a feedback multiplexer. A register bank
of at least 8 bits on lclk or cclk gets a clock gate only where the workload
measures its load enable low in most cycles, and only where that enable
comes from registered state. Synchronizers, the registers they feed, the
controllers' flops, port registers and the rclk domain are not gated. Banks
that load whenever they are empty, such as the crossbar's capture, spare,
output and pass registers, load in most cycles and gain nothing. The banks
with gates are listed below, with the share of their domain's cycles in
which the workload loads them (``make enable-shares``, run g1).

=====================================  ======  =====  ======  ======================================  =======
Bank                                   Clock   Gates  Bits    Enable                                  Share
=====================================  ======  =====  ======  ======================================  =======
``u_link_tx.u_pass_fifo.store``,       cclk    32     4,096   FIFO write taken, not in reset or       0.05%
one gate a word                                               drop, write pointer at the word
``u_rsp_return`` tag table slot        cclk    128    2,816   reservation taken, tags left,           1.5%
(base, length, tag, SLID), one gate                           allocation pointer at the slot
a slot
=====================================  ======  =====  ======  ======================================  =======

The slots' error and poison bits have enables of their own and stay on the
free clock. The gate is the kit's latch-based ICG, behind the
``cell_clock_gate`` wrapper, whose enable is latched while the clock is low.
Its test enable is ``scan_en``, so every flop shifts in shift mode and the
functional enables apply in capture. Scan flops have no asynchronous reset,
so a gated bank whose reset value matters must be enabled while its domain's
reset is asserted. Neither gated bank has a reset: a FIFO word is read only
after the write pointer that follows its write has crossed, and a slot's
fields only after its reservation. Each enable is built from registers with
a reset and is known in the first cycle after reset. The estimate of run g1
predicts 48.1 mW for the standard cells with these gates, 22.2% less than
release 1.1, and the specification's goal is 15% less. The sign-off of run
so11 measured 47.9 mW (clock 11.5, sequential 24.0 and combinational 12.4
mW), 22.6% less, and the block takes 91.9 mW with the SRAMs at the
statement of work's figures.

7.9 Hold repair by cause
------------------------

Hold buffers fall into three groups by the input they guard, and each has a
cause of its own. ``make hold-report`` splits them on the final layout, the
register inputs by pin (data, scan input, or a logic input on the way to a
register) and by the scene whose hold slack at that pin is now the least,
which is the one that set the buffers. The counts are given below.

=======================================  ===========  ===========  ===========  ===========
Group                                    Release 1.1  Run p12      Run p13      Run p14
=======================================  ===========  ===========  ===========  ===========
Port inputs and outputs                  1,154        796          847          1,459
SRAM inputs                              2,228        1,921        2,098        1,839
Register data inputs                     2,056        1,876        1,891        2,174
Register scan inputs                     727          3,342        828          825
Logic inputs on the way to a register    266          43           32           42
All                                      6,431        7,978        5,696        6,339
=======================================  ===========  ===========  ===========  ===========

Runs p13 and p14 differ only in register names (each gated word became a
register of its own), which moved the placement. The groups other than the
scan inputs move by a few hundred buffers between such runs.

Port inputs take hold buffers because the minimum input delay is zero
against the mean arrival of the port registers' clocks, and the interface
datasheet gives the partners no hold margin, so they stay. At SRAM inputs,
data and address are launched on the same tree level as the macros' own
clock pins against the macros' hold requirement. Scheduling the SRAM clock
pins earlier where their input paths have setup slack is not done yet.

At register inputs the gates brought the change. A gate's clock reaches its
bank a little after the free branch reaches the flops around it, so each
step of a scan chain from a free flop to a gated one needs hold buffers on
the scan input, at FF in func mode (the check stands whatever scan_en is)
and in shift. With chains ordered by place alone (run p12) that gave 3,342
buffers on scan inputs. The stitch now keeps the flops of each bank gate
together in their chain, at the place of the first of them (run p13), which
leaves 828 (825 in run p14). The data inputs of the gated banks keep theirs, because their
data comes from free-running registers.

8 Test
======

All registers are scan flops except the 30 of the clock controllers. A chain
stays within one domain (lclk, cclk or rclk) and holds at most 450 flops. The
RTL carries SCAN_CHAINS = 50 port pairs, fixed after synthesis. The RTL of
the freeze had 48, for 17 lclk, 30 cclk and one rclk chain. The data-only
reorder buffer, the oldest-first switch and the new INIT exchange brought
the lclk flops to 7,676 in run so7, which needed an 18th chain. Release 1.5's
IRTRY and INIT groups bring them to 8,216, which need a 19th (section 7.4). ``scan_en`` is a buffered tree. The
controllers' pin description is the clock controller datasheet.

9 Verification and sign-off
===========================

9.1 Models and testbench
------------------------

A reference model and the self-checking top-level testbench are written from
the interface datasheet. Its runs are listed below.

==================  ======================================================
Run                 Checks
==================  ======================================================
``workload``        64-byte reads, ``rsp_flits_per_kcycle``,
                    ``pass_latency_ps``
``read16``          16-byte read throughput
``write64``         64-byte write throughput
``crc_errors``      Injected CRC errors, credit restored
``token_withhold``  Partner withholds tokens while owed tokens
``valid_drop``      Valid lost mid-packet
``reset_link``      lclk reset in traffic, access right after it, a local
                    write cut by an lclk reset
``reset_core``      cclk reset in traffic, access right after it, lclk
                    reset inside a cclk reset
``reset_reg``       rclk reset in traffic, access right after it
``tag_wrap``        Many laps of the tag circle
``passthrough``     Responses upstream and at the host-facing cube
``registers``       Register map and reset values, outputs on sclk edges
                    in shift, reset values after a full reset
==================  ======================================================

The directed runs below use the same testbench as a second bench, so that
they count for mutants and coverage beside the twelve runs above.

=======================  ==================================================
Run                      Checks
=======================  ==================================================
``link_tokens``          Corrupted, misframed and lost flits both ways,
                         credit equal to free entries after each recovery
``retry_loss``           A corrupted retry request, and errors both ways
                         within one round trip
``cube_error``           A corrupted cube ID routed to a link without a
                         partner or back to its own link
``stale_response``       A quadrant response held through an lclk reset
``cut_packets``          A pass-through packet cut by a cclk reset, and a
                         local write cut by an lclk reset
``scan_modes``           Scan shift and capture through the controllers
``model_link``           Link model counterexamples on retry and replay
``model_init_repeat``    Link model counterexample, repeated INIT
``model_init_lost``      Link model counterexample, lost INIT
``model_init_hold``      Link model counterexample, hold after a double
                         reset
``model_init_negative``  Link model counterexample, INIT answer owed
``response_fields``      Formed headers of error responses of each length,
                         a poisoned response and random ignored fields
``response_order``       Release in request order behind write responses
                         and across the buffer's end
``reinit_long``          An lclk reset and restarts of every far end over a
                         150-cycle round trip, INITs bounded each way
``retry_control``        Replays after a corrupted PRET or TRET, one of
                         them right behind a one-flit packet
``config_kept``          Routing and response CUB right after a cclk and
                         an lclk reset alone, with no register access
``error_reuse``          A good response in the tag slot of an earlier
                         ERR_RS leaves as RD_RS or WR_RS
``core_write_head``      A cclk reset with a held write at the head of
                         release, tokens, tags and traffic after it
``reinit_kept_up``       LINK_STATUS bit 17 and held reads through a
                         re-initialization after a START_RETRY
``config_switch``        Responses routed by one CONFIG value while CONFIG
                         is rewritten
``config_reset_route``   Requests routed by one configuration across an
                         rrst_n
``lng_over_free``        A raised LNG above the free entries, both ways,
                         one retry and every later packet exact
``core_status_drain``    CORE_STATUS counts the owed tags after an lclk
                         reset until the old answers arrive
``answer_hold``          An end that leaves INIT wait on an answer holds
                         its data until it hears its partner
``model_close_late``     Link model counterexample, INIT before a closure
``model_flit_framed``    Link model counterexample, control packet framed
                         into a raised LNG
``model_init_recount``   Link model counterexample, answer in hold with a
                         recounted RTC
``single_failure``       A failed one-flit read behind a full request
                         buffer, its retry request at once, 64 tokens after
``repeat_after_wait``    A retry request that waits about one repeat period
                         for the read side, one request for each failure,
                         and a lost request repeated one period after it
``hold_idle_flit``       A hold on an answer kept while a good PRET stands
                         on the wire with valid low
``first_replay``         The first data packet after a bring-up failed, and
                         its replay from pointer 0 on RRP FF
``model_two_images``     A local and a routed nine-flit write on every link,
                         each holding two flits that read as packets of one
                         flit, at wire delays 0 and 20, one replay on each
                         link crossed
``model_raised_replay``  A read whose LNG is raised in the first copy and
                         the replay, framing a link's own control packets,
                         routed toward a partner in error abort
``model_kept_header``    A local and a routed three-flit write on every
                         link holding a read image at a kept place, then a
                         PRET raised to LNG 3 framing a TRET ahead of the
                         replay, three retry requests and one delivery
``image_token_return``   A nine-flit write failed at a read image, then one
                         whose flit 1 is a TRET image, the partner's buffer
                         stopped, credit never above its free entries
``image_init_request``   As image_token_return behind six reads, with an
                         INIT request image, no INIT sent by the block and
                         every request answered once
``image_behind_error``   As image_token_return, behind a read whose CRC
                         failed on the wire
``model_no_group``       Link model counterexample, a nine-flit write with
                         a read image arriving behind a closure on
                         RX_TIMEOUT, credit never above the partner's free
                         entries, one replay for the closure and one for
                         the image, at wire delays 0 and 12
``poll_behind_reads``    A failed two-flit write behind about 60 reads with
                         every tag of the link in use, polls answered until
                         the reads ahead get tags, one retry request
=======================  ==================================================

Two Murphi models run with ``make model``. One covers the link protocol
(sequence, acknowledge, retry, tokens and re-initialization) with error
injection. The other steps the response-return pipeline cycle by cycle at 3
tag slots and a 4-flit reorder buffer, and leaves out other links and
responses over 2 flits. Each counterexample becomes a testbench run.

9.2 Sign-off
------------

``make signoff`` runs the sign-off command on ``signoff/truckee.toml``, which
includes the limits of the specification, in the func, shift and capture modes at the SS
(0.63 V, 100 C), TT and FF corners. These limits are listed below.

==============================  ==============
Limit                           Value
==============================  ==============
Placed cells, ceiling           100,000
Static drop per rail            2%
Crossing delay                  400 ps
``rsp_flits_per_kcycle``        950 or more
``pass_latency_ps``             18,000 or less
==============================  ==============

The project's own checks, listed below, cover what sign-off does not measure.

============================  ===================================================
Check                         Pass condition
============================  ===================================================
Controller simulation         Two full-width pulses per capture at 16 trigger
                              phases (``make occ-check``)
Scan shift                    A pattern through each chain
Four-state reset              No control output unknown (``make reset-check``)
Clock trees                   Skew and insertion delay within limits
Utilization                   52% at the floorplan
SLVT share                    35% of cells or less
Floorplan and scan rules      Pin sides, macro orientation, chains
============================  ===================================================

9.3 RTL freeze
--------------

The RTL is frozen at commit 08bf324. From then on an RTL change needs a
reason from a sign-off or run report, a review finding or a failing test,
and coverage of lines and branches (90% each) runs in CI with the other
function checks.

Ten changes have been made since the freeze. The first is to the response
return and the response switch. The workload run of sign-off run so5 gave
780 response flits per 1,000 lclk cycles against the goal of 950, because a 64-byte read held 5
of the 128 reorder entries and only 25 responses fitted (section 6.2). The
reorder buffer now holds response data alone, each slot keeps SLID, an error
bit and a poison bit for the formed header, a completed-slot count crosses
beside the entry count, and the response switch serves each link's oldest
response first (section 2.2). The change follows the design review's rows
R19, R20 and R22. It raised the workload to 832 flits, and the goal of 950
is still missed (section 6.2, review row R24).

The second changed the link ends' INIT exchange to the request and answer
exchange of the link model (the interface datasheet, section 4.4). The frozen exchange took any INIT received while running as a request,
so with a round trip over the 64-cycle INIT period the second request of an
end leaving reset arrived after the exchange had ended. The two ends then
answered each other once per round trip and lost both retry buffers each
time. A chained link through two PCS can exceed that round trip.

The third keeps the configuration copies in the lclk and cclk domains
through a reset of their own domain, so that only rrst_n returns them to
their reset values (interface datasheet, section 8). A top-level run showed
that after crst_n alone the core routed with the reset configuration for
about 75 ns, until the register port sent its copy again.

The fourth adds a 49th scan port pair. The response storage change and the
new INIT exchange brought the lclk domain to 7,676 chained flops, which
need 18 chains at 450 flops (section 7.4).

The fifth makes a link receiver frame each flit alone from the flit after a
failed packet until it finds an IRTRY with CLEAR_ERROR and a good CRC
(interface datasheet, section 4.3). The link_tokens run in the four-state
simulator left a link in error abort for good, because a failed header
whose LNG was wrong but in range let the next flit be framed as a header,
and every replay's IRTRY then fell inside the misframed packet (review row
R29).

The sixth, made after release 1.0, keeps the idle timeout of section 4.5 of
the interface datasheet from acting while the receiver frames each flit
alone after a failure. The flit right behind a failed packet is framed in
the cycle in which the failure is decided, so it could still be framed by
its LNG. Link unit case 13 sends a two-flit header cut to one flit, whose
data flit reads as a 9-flit header. With a wire delay of 30 cycles or more
the wire then idled past RX_TIMEOUT, the receiver closed that false packet
and absorbed the next three replays, and the link needed four retry
requests where one serves (review row R30). The change reached release
1.0's routed block as its first ECO, which gives release 1.1: the patch was
applied to a copy of the RTL, and the routed netlist moved eight gate
inputs, two in each receiver, onto nets that already compute the new
condition (run record e1). From release 1.2 the change is in the RTL.

The seventh, release 1.2, puts clock gates on the pass-through FIFO's words
and the tag table's slots (section 7.8). Each word and slot is a register of
its own in a generate block, clocked through its gate without a load enable,
and drives the array that the readers use.

The eighth, release 1.3, mends the link ends, the request buffer's routing
and a status register where a top-level test from the interface datasheet
found them at fault, and changes the link rules where the rule itself was
at fault. A packet counts as link control only when it is one flit long. The
link stays up through a re-initialization that a START_RETRY starts. A
failed packet of one flit no longer holds the retry request back, and the
repeat period runs from the request that left. A re-initialization closes the
packet being written, and no INIT leaves before the closure. A data header
longer than the free entries fails at once, and a flit inside an open packet
that is itself a valid packet of one flit fails that packet, so that an LNG
raised by an error can neither overrun the buffer nor pass a link's control
packets to another link. An end that leaves INIT wait on an answer enters
hold. Every field that routing reads comes from one registered copy of the
configuration, and CORE_STATUS counts the tags owed while a link drains after
an lclk reset. The rules are those of the interface datasheet, sections 4
and 5, and the link model checks them (protocol model results, section 4.2).
Review rows R41 to R46 cover the changed rules.

The ninth, release 1.4, mends the one-flit check of release 1.3 (interface
datasheet, section 4.3). The receiver kept one place while the last good
pointer stood and passed whatever flit stood there. A legal packet that held
two flits each reading as a valid one-flit packet was failed at each in turn
and never delivered, and a replay whose LNG an error raised again passed a
link's own control packet into a packet cut through to another link. The
receiver now follows a packet failed by such a flit to its last flit by its
LNG, acts on none of its rest, and keeps the places of every such flit only
when the packet's CRC and FRP prove it legal. The places pass only under a
header with the proven packet's CMD, LNG, TAG, SLID and CUB, which the
receiver keeps with them (24 flops a link). Review rows R47 and R48 cover
the change.

The tenth, release 1.5, mends the case that release 1.4 left open (review
row R49). After a failure, and in INIT wait, a receiver frames each flit
alone, and it acted on every flit so framed that read as a link control
packet. A data flit of a legal write could therefore return tokens that were
never freed, or reset the link state and lose the retry buffer. Every IRTRY
and INIT is now sent as a group of nine identical flits, and the receiver
takes one only at the ninth flit of a run of matching flits, which data
cannot form because a packet holds at most eight flits after its header.
PRET, TRET and the RRP and RTC of other packets are taken only from packets
framed by their header (interface datasheet, sections 4.3 and 4.4). The
transmitter's output register repeats the group's flit, and the arbiter and
the replay reads wait for it. Because a receiver in error abort takes no
single TRET, an end whose first retry request waits for its read side polls
the partner with an IRTRY group every 64 cycles, and the partner's answer
carries its RRP and RTC. Without the poll, a read side that waits for tags,
which the same link's responses free with the partner's tokens, would stop
the link for good. The groups and the poll add 29 lclk flops a link, and the
lclk domain's 8,216 chained flops need a 19th chain and a 50th scan port
pair (section 8).

.. ============================================================================
.. design_review.rst : faults found in the plan and their cover
.. ============================================================================

===========================
Truckee-LSW design review
===========================

1 Scope
=======

The plan was reviewed against the requirements alone, before design work, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across clocks and corners, the clock and power plans, and the
design's own hazards. Each fault below was shown with a failing case and was
fixed in the plan or accepted with a reason. Rows R14 to R18 come from a
second review of the plan, made the same way while the RTL was being written.
Rows R19 to R23 come from a review of the corrections after the first whole
sign-off, and rows R24 to R28 from a review of the data-only reorder buffer,
made against the requirements and the changed specification alone, with the
cases of its wrap, its zero-entry responses, its formed header and its
resets of either domain worked through it. Row R29 was found by the
testbench in the four-state simulator, and row R30 by a directed case of the
link unit bench written for row R29. Rows R36 to R40 come from a review of the
plan for release 1.2 (clock gates on idle register banks and hold repair at
its cause), made against the requirements, the plan and release 1.1's
specification, constraints, flow scripts, RTL, sign-off records and the
kit's SRAM Liberty. Rows R41 to R47 come from a review of the link rules of
release 1.3, made against the requirements, the plan, the interface datasheet
and the rule changes, with bring-up, lost and corrupted link packets and
resets of either end worked through them. Row R48 was found by a top-level test from
the interface datasheet at release 1.3, which also ran the case of row R47,
and row R49 by a link unit case written for the mend of rows R47 and R48.
Rows R50 to R53 come from a review of release 1.5's change to the link rule,
made against the requirements, the plan, the interface datasheet and the RTL
of the change, with images of every link control packet, corrupted group
flits, closures after RX_TIMEOUT, resets and long round trips worked through
it.
The last column names the test or run that covers the row, and the status
says whether that cover has run and passed at the commit that carries this
table.

2 Faults
========

The faults are listed in the following table.

====  =======================================================  ========  ====================================================  ==========================================  ===========
Row   Failing case                                             Severity  Fix or reason for none                                Covered by                                  Status
====  =======================================================  ========  ====================================================  ==========================================  ===========
R1    Both ends of a cube-to-cube link out of tokens while     High      Link control packets are consumed by the receiver,    Link protocol model; bench run              See 3
      each owes tokens; token returns need tokens, so                    cost no tokens and take no retry buffer entry, and    token_withhold
      neither side sends again                                           every tail carries the running token total
R2    One queue per quadrant response port blocks a response   High      One ready per destination link on each response       Bench run workload, figure                  See 3
      for an idle link behind one for a busy link, capping               port and an iSLIP-style allocator                     rsp_flits_per_kcycle against the
      a link near 0.72 flit per cycle                                                                                          specification's goal of 950
R3    A Gray count modulo a TAGS that is not a power of two    Medium    Only free-running power-of-two counters cross         Response-return model at 3 slots; bench     See 3
      wraps with several bits changing (95 to 0), and a                  clocks; the slot index runs modulo TAGS on each       runs tag_wrap and read16
      sample frees tags still outstanding                                side; the 16-byte read figure is stated
R4    A response routed by cube ID at cube 0 goes back         Medium    Source-link field written at the host-facing cube     Bench run passthrough in both               See 3
      toward cube 1, where it came from                                  and copied into the response; upstream link register  configurations
R5    Reads to cube 1 then cube 0 on one link return in the    Medium    Order is specified for one link's requests to this    Bench scoreboard (order per link for        See 3
      other order                                                        cube; the host matches others by tag                  local responses)
R6    A CRC error on P loses the tokens of the discarded Q     High      The transmitter takes back the tokens of the flits    Link protocol model with error injection;   See 3
      and R, or lets replays overrun the 64-entry buffer                 it replays, and replays cost tokens like new packets  bench run crc_errors
                                                                         (the plan's return of discarded tokens was replaced,
                                                                         see R14)
R7    Valid drops mid-packet during cut-through, and the       High      The receiver closes an open packet with filler        Bench run valid_drop                        See 3
      other link's transmitter waits for a tail forever                  flits and a poisoned tail after RX_TIMEOUT cycles
                                                                         or on its reset
R8    A reset of one domain leaves crossing pointers and the   High      Each reset is carried into the other side of every    Link protocol model with INIT; bench runs   See 3
      link partner out of step                                           crossing, ports stay closed until both halves are     reset_link, reset_core, reset_reg
                                                                         out of reset, and an lclk reset re-initializes the
                                                                         link
R9    An 800 ps crossing bound lets two Gray steps overlap     Medium    Crossings bounded at 400 ps with false path on hold   Sign-off checks sdc and constrained in      See 3
      at the receiving clock                                                                                                   func mode
R10   The crossbar's 1,032 wires through a 30 um band exceed   High      Crossbar in a central column entered from both sides  Congestion map and overflow of the first    See 3
      the horizontal tracks there                                                                                              placed run
R11   Quadrant outputs appeared to lose 350 ps of insertion    Not a     Port budgets count from the mean arrival at the port  Own skew and insertion script at every      See 3
      delay from a 320 ps budget                               fault     registers; insertion is held to 350 ps by placing     corner
                                                                         the controllers under the clock pins
R12   Cell area of 8,000 um2 left 0.075 um2 for each cell      Medium    Area counted from the flops; core recomputed from     Trial synthesis area and first placed       See 3
      other than a flop                                                  the first synthesis                                   density map
R13   Writes over all quadrants are limited by head-of-line    Medium,   No fix: one buffer per link holds the far end's       Bench run write64                           See 3
      blocking in the single request queue                     accepted  whole credit
R14   A corrupted LNG absorbs a token return into a data       High      The receiver returns tokens only for entries of       Link protocol model with lost and           See 3
      packet, whose discarded flits are all returned, so the             packets that passed their checks and asks for the     misframed packets; link unit cases 0 to 5
      far end holds 65 tokens for 64 entries; a flit lost on             replay once the failed packet has left its buffer;    and 9; bench run link_tokens
      the link is never returned and repeated losses stop the            the transmitter takes back the tokens of every flit
      link                                                               after the retry pointer
R15   A retry request is itself corrupted, both receivers      High      No change: an IRTRY with a good CRC is acted on in    Link unit cases 6 to 8; bench run           See 3
      discard while waiting for a replay, and neither                    every receiver state, and the request is repeated     retry_loss
      transmitter replays                                                every 512 cycles
R16   A cube ID corrupted on the link routes a packet to a     High      A packet whose output link is not initialized, or     Request buffer unit test blocked_outputs;   See 3
      link without a partner, which stalls the request                   is the link it came in on, is dropped as it is read   bench run cube_error
      buffer, or back up the chain, where it can circulate               and its tokens are returned
R17   After an lclk reset alone, a quadrant's old response     High      Tag slots stay allocated through an lclk reset until  Response return unit test                   See 3
      matches a new request's link and slot and is delivered             their owed responses have arrived, and those          held_response_reset; bench run
      with good CRC                                                      responses are dropped                                 stale_response
R18   A reset of one domain cuts a packet that the other       High      The transmitter ends a pass-through packet cut by a   Link unit case 10; request buffer unit      See 3
      domain is sending: a transmitter waits for a tail                  cclk reset with fillers and an inverted CRC, and the  test local_write_reset; bench runs
      forever, or a quadrant takes the next header as write              request buffer ends a local write cut by an lclk      cut_packets and reset_link
      data                                                               reset with fillers and a poisoned tail
R19   A write response stores no data, so completion counted   High      A count of completed slots crosses into lclk beside   Bench runs write64 and response_order;      See 3
      in entries alone never releases it: a link sending only            the count of completed entries, and a packet is       response-return model with responses of 0
      writes holds every tag after 32 and stops, and a write             released only when its slot and its entries are       to 2 entries
      beside a read at the same base frees the read's entry              complete
      before its data is written
R20   A header formed from base, length and host tag loses     High      Each slot also keeps SLID, an error bit and a poison  Bench runs response_fields and passthrough  See 3
      SLID, the quadrant's error command and poison: a cube-1            bit; CUB comes from the configured cube ID, and CMD   (upstream configuration)
      response reaches the wrong host link, an ERR_RS leaves             from the length and the error bit
      as RD_RS or WR_RS, and a poisoned response leaves with
      a good CRC
R21   With a link round trip longer than the INIT repeat       High      The link ends take the link model's request and       Bench run reinit_long at a 150-cycle round  See 3
      period, each end takes the other's repeated INIT as a              answer exchange, whose answer is marked and whose     trip; link loopback bench at round trips
      new request, and the two ends answer each other once               answering end holds until its partner's first other   of 10, 18, 70 and 150 cycles
      per round trip, losing both retry buffers each time                packet
R22   The data-only buffer with the present response switch    Medium    The response switch serves each link's oldest         Closed-loop estimate (make estimate);       See 3
      cannot reach 950 flits per 1,000 cycles, since TAGS of             outstanding response first; the workload is           bench run workload
      32 caps a link at 32 outstanding responses, and the                estimated before the change and measured after it
      estimate needs about 36 with a random matcher and 57
      with the present switch
R23   In shift, sclk reaches the lclk and cclk trees through   Medium    Once the trees are built, every sink of sclk hangs    Own clock report and its check, by clock,   See 3
      the controllers 446 and 429 ps after its pin at SS,                on the sclk root buffer, placed under the sclk pin,   mode and corner
      against the limit of 350 ps                                        and each sclk gate takes the cell of the fast gate
                                                                         beside it
R24   The oldest-first switch acts at the quadrant response    High,     No fix in this release: a switch that sees every      Closed-loop estimate with the port as it    See 3
      port, which offers only the header at the head of each   accepted  waiting response needs the quadrant port to offer     stands (852); bench run workload
      quadrant's queue, a cycle late, so it serves the oldest            more than its head. The miss stays listed with its
      of four offered headers and not the link's oldest                  measured figure and cause
      outstanding response
R25   The slot's error bit, if written only for a request of   Medium    The error bit is written at every reservation, set    Bench run response_fields, an ERR_RS        See 3
      no known command and by an ERR_RS header, stays set                for an unknown command and cleared otherwise, and     answer and a good read in the same slot
      from an earlier error response when the slot is reused,            set again by an ERR_RS header
      and a good read leaves as an error
R26   The specification gave no order between the two halves   High      The half in reset raises a flag at once and freezes   Bench runs reset_link, reset_core,          See 3
      of a crossing at reset, so the far half could sample a             its counters; the far half closes within 3 of its     stale_response and a core reset with a
      completion or release count that jumps to zero while it            cycles, and both clear their counters only after      write at the head of release; response-
      still runs, and release or free space twice                        both are closed                                       return model with resets of either domain
R27   The response-return model held responses of one entry    Medium    The model allocates entries by response data length,  Response-return model (make model) and its  See 3
      at most, so the wrap of a multi-entry response, the                from 0 to 2 entries, and checks order, data and       wrong designs
      zero-entry write beside a read and release on slot and             deadlock; three wrong designs fail
      entries together were not checked
R28   The write rule did not exclude the header's half of      Medium    Only the upper halves of flits 0 to L - 2 and the     Bench runs read16, workload and             See 3
      flit 0 and the tail's half of the last flit, so a                  lower halves of flits 1 to L - 1 are written          response_order with wrapping responses
      response could overwrite the next response's first
      entry
R29   A data header whose LNG is wrong but in range fails,     High      From the flit after a failed packet, the receiver     Bench run link_tokens in the four-state     See 3
      and the flit after it is framed as a header by data                frames each flit alone until it finds an IRTRY with   simulator and link unit case 13, both of
      bits; the receiver stays misframed in error abort,                 CLEAR_ERROR and a good CRC                            which failed before the fix; link unit
      every replay's IRTRY with CLEAR_ERROR falls inside a                                                                     cases 0 to 5
      misframed packet, and the link never leaves error abort
R30   The flit right behind a failed packet is framed by       Medium    While each flit is framed alone after a failure, no   Link unit case 13 at wire delays of 30      See 3
      its LNG in the cycle of the failure. If the wire then              packet is open, so the idle timeout does not act      and 70 cycles, which failed before the
      idles for RX_TIMEOUT, the receiver closes that packet              (first ECO in release 1.1, RTL from release 1.2)      fix; make unit-link-selftest
      and absorbs the next replays, so the link needs four
      retry requests where one serves
R36   The clock tree stage hangs each SRAM clock pin on the    High      SRAM clock pins hang only below registers with no     The tree stage's check and make             See 3
      net that feeds the leaf buffer of the nearest register             bank gate above them, and the tree stage fails if     sram-clock-check-selftest, which moves a
      of its domain. Beside a reorder RAM stand the tag table            any SRAM clock pin has a bank gate in its fan-in      pin below a gate; the gate-level runs of
      slots, each with its own gate, so the RAM's write clock                                                                  the sign-off
      would pulse only when one slot is reserved and released
      responses would carry stale data
R37   The power split was taken as SRAMs and logic alike, and  High      The statement of work's SRAM figures stand for the    Run g1 (power by group, enable shares,      See 3
      register gating cannot move the total by 10%: the kit's            SRAMs, their clocks stay free, and the release is     estimate); the power goal of the first
      SRAM Liberty charges 1.345 pJ on every edge of the 36              judged on the standard cells (power_mw -              whole sign-off
      free-running SRAM clock pins, about 114 mW of 223.1                macro_power_mw), at least 15% below release 1.1,
                                                                         estimated first
R38   Banks that load whenever they are empty (the crossbar's  Medium    A bank is gated only where the workload measures its  The table of banks with their enable        See 3
      capture, spare, output and pass registers) load in most            enable low in most cycles and the enable comes from   shares in run g1; the placed timing at SS
      cycles, and a gate on the allocator's grant would put              registered state
      the cclk path that sets the period onto a gate
R39   The scan enable tree is built from the chained flops'    Medium    The gates' test-enable pins are stitched into the     The floorplan and scan check (every bank    See 3
      scan-enable pins only, at most 24 loads a net. The                 built tree beside their banks and counted by the      gate on the tree); the scan shift
      gates' 160 test enables on the scan_en port break that             fanout rule                                           simulation through every chain
      rule, and tied low they leave banks unclocked in shift
R40   The sign-off record holds release 1.1's figures, and     Low       The record is written anew at release 1.2's first     The record check of the first whole         See 3
      its check allows 2%; the release is to lose 15% of                 whole sign-off, and release 1.1's figures stay in     sign-off after it
      standard-cell power and the gated banks' multiplexers              that run's record
R41   A data flit of a legal packet that reads as a valid      High      A flit found by the check is discarded, never acted   Link unit cases 17, 19 and 21, their        See 3
      one-flit packet (LNG 1, the CRC of the flit alone, or              on, and passes on a replay only at a place kept from  self-tests, and the link model's
      its complement for a data command) fails the open                  a packet proven legal (R47), so a false hit costs     raised-LNG faults
      packet under the raised-LNG check at every replay, and             one replay
      the link stops; acted on, such a flit could reset the
      link state or add random tokens
R42   An INIT leaves while a packet begun before it is still   Medium    No INIT of any kind leaves while the receiver has     Link unit case 15 and its self-tests, and   See 3
      being closed with filler flits (a request that arrives             flits left to write of a packet begun before it, and  the link model's closure fault
      as the flit after a raised LNG, or during a timeout's              the first INIT's RTC counts them as written
      filler), and its RTC counts up to four unwritten
      entries as free
R43   An end in hold after leaving INIT wait closes a packet   Medium    None in this release: the check on free entries       No directed test                            See 3
      cut by the partner's lclk reset, then answers the                  fails a header that needs those entries, which costs
      partner's new request with the RTC of its first INIT,              one retry request and replay, and no packet is lost
      which predates that packet, so the partner holds up to             or changed
      9 tokens more than the free entries until the packet is
      read
R44   The datasheet gave the write and last good pointers      Medium    The interface datasheet, section 4.4, gives FF        Bench run first_replay                      See 3
      after initialization but not the last acknowledged
      pointer, and a host that set it to 00 would free its
      whole retry buffer on the block's first PRET
R45   Whether a packet received in INIT wait ends hold was     Low       Hold ends only with a packet received after INIT      Link unit case 18 and the bench run         See 3
      not stated                                                         wait, and an end that leaves INIT wait on an answer   answer_hold
                                                                         enters hold
R46   The requirement of a round trip under 400 cycles was     Low       Section 4.6 gives the 515 cycles that link unit case  Link unit case 16                           See 3
      derived from a 512-cycle repeat period that the block              16 measures
      does not have
R47   A legal packet whose data holds two flits that each      Medium    The receiver follows a packet failed by such a flit   Bench run model_two_images, link unit case  See 3
      read as a valid one-flit packet fails at the first on              to its last flit by its LNG, acts on none of its      20, and the link model's images
      one replay and at the second on the next, and the                  rest, and keeps the place of every such flit when
      single remembered place lets the first fail again, so              the packet's CRC and FRP hold
      the link replays the packet for good. The data of a
      write is free, so a host that keeps link packets in
      memory sends such packets
R48   A replay whose LNG an error raised again passes the      High      Places are kept only from a packet proven legal by    Bench run model_raised_replay, link unit    See 3
      flit at the kept place as data: link 1's TRET is cut               the CRC and FRP at its last flit, and pass only       cases 21 and 22, and the link model's
      through inside a poisoned packet to link 2, whose                  under a header with the proven packet's CMD, LNG,     raised replays
      partner in error abort acts on it and holds 104 tokens             TAG, SLID and CUB, so neither a raised packet nor a
      for 64 free entries                                                raised control packet ahead of the replay passes
                                                                         them
R49   A legal write whose data holds a flit that reads as a    Medium    Release 1.5: every IRTRY and INIT is a group of nine  Link unit cases 23 to 25, 28 and 29, the    See 3
      whole TRET arrives while the receiver frames each flit             identical flits, taken only at the ninth flit of a    bench runs image_token_return,
      alone after another failure (a read that failed on the             run that data cannot form, and PRET, TRET, RRP and    image_init_request and image_behind_error,
      wire just ahead of it), and the TRET is acted on: 104              RTC are taken only from packets framed by their       and the link model's wrong design
      tokens for 64 free entries                                         header                                                link_no_group
R50   The flit in the framing stage in the cycle of a failure  High      That flit is not acted on, like the flits framed      Link unit case 26                           See 3
      is framed by its own header and acted on: a 3-flit                 alone after it
      write whose LNG the wire cuts to 1, with a TRET image
      as flit 1 and an RTC 40 above the total, leaves the
      sender holding 104 tokens for 64 free entries
R51   With no totals taken in error abort, a link stops for    High      While the first retry request waits, the end polls    Link unit case 27, bench run                See 3
      good: 60 reads queued that wait for a tag slot or                  its partner with an IRTRY group every 64 cycles, and  poll_behind_reads
      reorder room, and a 2-flit write behind them whose tail            the partner's answer group carries its RRP and RTC
      CRC fails; the retry request waits for the write's
      entries, the reads for slots and room, which responses
      free with tokens that only TRETs and tails framed alone
      bring
R52   Both link benches were still on release 1.4's rule, so   Medium    The link partner and the link unit bench send and     Link unit cases 1 to 29 and every bench     See 3
      the change had not been run: the partner sent single               take groups and count each once                       run on release 1.5
      IRTRY and INIT flits and the unit bench counted nine
      requests for each group
R53   The datasheet's error steps and its paragraph on the     Low       Sections 4.2 and 4.3 name groups                      The interface datasheet at this commit      See 3
      RTC kept release 1.4's wording (an IRTRY with
      CLEAR_ERROR that arrives, an INIT of one flit)
====  =======================================================  ========  ====================================================  ==========================================  ===========

3 Status
========

The status of each cover at commit b55bb39 is given below, and for rows R30
and R36 to R53 at the commit that carries this table. Bench runs were
run by the sign-off command in the cycle simulator, by ``make bench`` and by
``make bench-fourstate`` in the four-state simulator, the models by ``make
model``, the unit tests by ``make unit``, and the layout figures come from
run so7, the whole sign-off of that commit from a clean checkout (records in
``runs/``).

====  ============================================================================
Row   Status
====  ============================================================================
R1    Passes: the link model and the bench run token_withhold
R2    Open: the workload gives 832 response flits per 1,000 cycles against 950.
      The reorder buffer holds 32 responses of 64-byte reads, and the quadrant
      port offers one header per quadrant to the oldest-first switch (R24)
R3    Passes: the response-return model at 3 slots (its Gray-coded wrong design
      fails), the bench runs tag_wrap and read16, and the unit test at TAGS 48
      and 96
R4    Passes: the bench run passthrough in both configurations
R5    Passes: the scoreboard in every run
R6    Passes: the link model with error injection and the bench run crc_errors
R7    Passes: the bench run valid_drop
R8    Passes: the link model, the bench runs reset_link, reset_core, reset_reg
      and reinit_long, and the link loopback bench, which resets each end at
      INIT round trips of 10 to 150 cycles
R9    Passes: the sdc and constrained checks of the early sign-off in CI and of
      run so7
R10   Passes: the route stage's global route has no overflow and detailed
      routing leaves no violation after the ECO stage (run so7)
R11   Passes at SS and FF in run so7: insertion 327.6 ps (lclk) and 308.0 ps
      (cclk) at SS, skew at most 45.0 ps, and the sign-off's clocks check
      passes
R12   Passes: synthesis gives 89,192 cells against the 100,000 planned, within
      the size check's 1.5 times; the layout adds 17,723 (106,915 placed), as
      the specification's section 6.1 breaks down
R13   Measured: 522 flits per 1,000 cycles for 64-byte writes, stated in the
      specification
R14   Passes: the link model with lost and misframed packets, link unit cases 0
      to 5 and 9, and the bench run link_tokens
R15   Passes: link unit cases 6 to 8 and the bench runs retry_loss and
      retry_control
R16   Passes: the request buffer unit tests blocked_outputs and route_change
      and the bench run cube_error
R17   Passes: the response return unit test held_response_reset and the bench
      run stale_response
R18   Passes: link unit case 10, the request buffer unit test
      local_write_reset and the bench runs cut_packets and reset_link
R19   Passes: the bench runs write64 and response_order, and the response-return
      model with responses of 0 to 2 entries, whose entries-only wrong design
      fails
R20   Passes: the bench runs response_fields and passthrough
R21   Passes: the bench run reinit_long, which failed on the earlier exchange,
      and the link loopback bench at round trips of 70 and 150 cycles
R22   Measured: the estimate gave 852 for the oldest-first switch at the port
      as it stands, and the workload gives 832 (R2, R24)
R23   Passes in run so7: sclk reaches the lclk and cclk trees 335.0 and
      314.5 ps after its pin at SS in shift, and the clock report holds the
      limits on each tree for every clock through a controller in every mode
R24   Open, accepted for this release: the goal of 950 is missed (832); the
      estimate gives 931 for a quadrant port that tells the switch which links
      its queue holds responses for, and 960 for one that offers every waiting
      response
R25   Passes: the bench run error_reuse
R26   Passes: the bench runs reset_link, reset_core, stale_response and
      core_write_head, and the response-return model with resets of either
      domain, whose no-drain wrong design fails
R27   Passes: the response-return model (``make model``) with its three wrong
      designs failing
R28   Passes: the bench runs read16, workload and response_order
R29   Passes: the bench run link_tokens in the four-state simulator and link
      unit case 13, both of which failed before the fix, and every other run in
      both simulators
R30   Fixed in release 1.1 by the first ECO and in the RTL from release
      1.2: link unit case 13 passes at all four wire delays (``make
      unit-link``). Release 1.5's groups cover it too: a late rest of at most
      eight flits can no longer take in a CLEAR_ERROR group, so release 1.0's
      receiver put back on the present RTL passes every case and is no longer
      run alone, and the copy before the fix of R29 fails case 21 instead
R36   Passes in runs p12 to p14 and so11: the tree stage's check finds no
      SRAM clock pin below a bank gate, ``make sram-clock-check-selftest``
      sees it fail with retry RAM 0's clock pin moved below FIFO word 0's
      gate, and the gate-level runs of run so11 pass
R37   Passes: run g1 measured release 1.1's groups (61.87 mW of standard
      cells of 223.09 mW) and predicted 48.11 mW with the gates, and run so11
      measured 47.87 mW against the goal of 52.59 mW
R38   Passes: run g1 lists every bank of at least 8 bits on lclk and cclk
      with its enable share, only banks loaded in 1.5% of cycles or fewer
      are gated, and run so11 meets setup at SS in every mode (21.2 ps)
R39   Passes: the floorplan and scan check reaches all 160 bank gates on the
      scan enable tree, at most 24 loads a net, and its self-test fails a
      copy with one gate's test enable tied low; the scan shift simulation
      passes through all 49 chains in run so11
R40   Passes: run so11 wrote release 1.2's figures to the sign-off record
R41   Passes: link unit cases 17, 19 and 21 at all four wire delays. The
      self-tests rx_lone_acted and rx_lone_no_exemption fail cases 17 and 19
      on copies that act on the found flit or lack the replay's pass, and
      rx_single_place_control fails case 21 on release 1.3's receiver,
      which keeps a place without proof. Its other fault, acting on the rest
      of the failed packet, no longer shows in case 17, because from release
      1.5 that rest is framed flit by flit and nothing so framed is acted on.
      The link model's runs with raised LNGs pass with the discard
R42   Fixed: link unit case 15 passes, and its self-test fails on the copy
      whose first INIT leaves before the closure; no case yet sends a repeated
      request or an answer during a closure
R43   Open, accepted for this release: no test
R44   Stated in the interface datasheet. The bench run first_replay checks
      the replay from pointer 0 on RRP FF after a bring-up; the reset value
      itself does not show at the ports, because the partner's first PRET
      sets the pointer to FF before any data leaves
R45   Passes: link unit case 18 at wire delays 0 and 4 and the bench run
      answer_hold, both of which fail on release 1.2; at 30 and 70 cycles the
      case cannot fail, because the request period is shorter than the round
      trip
R46   Passes: link unit case 16 measures the repeat at 515 cycles after the
      request left
R47   Passes: link unit case 20 at all four wire delays and the bench run
      model_two_images on every link, local and routed, at wire delays 0 and
      20; both fail on release 1.3's receiver (self-tests
      rx_single_place_images and rx_single_place), and the link model's
      wrong design link_one_place fails its replay bound
R48   Passes: link unit cases 21 and 22 at all four wire delays and the bench
      runs model_raised_replay and model_kept_header; the self-tests
      rx_single_place_control, rx_single_place and rx_places_any_header fail
      them, and the link model's wrong designs link_kept_unproved and
      link_kept_header fail
R49   Passes: link unit cases 23 to 25, 28 and 29 at all four wire delays and the
      bench runs image_token_return, image_init_request and image_behind_error;
      each fails on release 1.4's rule put back (self-tests
      rx_single_control_tret, rx_single_control_init, rx_single_control_clear and
      the bench self-test rx_alone_control), the three bench runs fail on release
      1.4 itself, and the link model's wrong design link_no_group fails on tokens
      above the buffer depth
R50   Passes: link unit case 26 at all four wire delays, which fails on the self-
      test copy rx_behind_failure
R51   Passes: link unit case 27 at all four wire delays, with 2 to 7 polls each
      answered, and the bench run poll_behind_reads, with 7 polls and 7 answers
      before the retry request; both fail on the self-test copy tx_no_poll with
      no retry request within their bounds
R52   Passes: link unit cases 1 to 29 at all four wire delays, and the bench's
      runs in the cycle simulator (49 of them also in the four-state simulator)
R53   Passes: sections 4.2 and 4.3 of the interface datasheet name groups
====  ============================================================================

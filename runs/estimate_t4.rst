.. ============================================================================
.. estimate_t4.rst : fourth throughput attempt, the response-head port, estimated
.. ============================================================================

=========================================================================
Run t4: response heads at the quadrant ports, in the closed-loop estimate
=========================================================================

1 Question
==========

Release 1.1 misses the throughput goal of 950 response flits per 1,000 lclk
cycles in the workload run (833 in the sign-off's bench, run so10). The
specification's throughput section names the quadrant response port as the
one lever left. A derivative would let each quadrant show the switch, for
every link, the head of its complete responses for that link whose header
has not been sent and whose request came first, and replace the response
switch by an oldest-first matcher on those heads. This run asks whether
that port and switch reach the goal before any RTL is written.

The gate is 970 in the estimate: 950 times the bias that the estimate showed
against run so7 (849 against 833). Below it, the derivative is not built.

2 What was modelled
===================

``make estimate`` (``tb/unit/rsp_loop_tb.sv``, commit b7a473d) gained the
switch ``heads``:

- each quadrant keeps its complete responses for each link in request order,
  and shows the oldest as that link's head;
- the switch registers the heads, the registered turn at the port, and in a
  second register dates each against the link's completion pointer
  (``stages=2``, the planned pipeline); ``stages=1`` dates them in the match
  stage instead;
- each free link picks the free quadrant with its oldest head, and each
  quadrant keeps the picking link with the smallest age, one iteration per
  cycle;
- a pair's ready stays up until the header is taken and then to the tail
  that the switch predicts from the header's length, so the link and the
  quadrant are offered again in the cycle after the tail;
- each quadrant input has a three-flit skid, and a ready is withheld while
  the skid and a flit in flight could fill it;
- a pair's head is ignored for two match cycles after its header is taken,
  the pipeline's depth, so a sent head is never matched again.

Option ``early=1`` gives a response's slot and its 4 entries back to
reservation as its header is read instead of as its tail is read. The
release reads one flit per lclk cycle, so the last entry is read 3 lclk
cycles after the header. A reused entry is written no sooner than the
crossing of the counts to cclk (two flops), the request's 2 cclk cycles to
the port, the quadrant's 4 cclk cycles of least latency and the switch's and
write's 4 cclk cycles, about 12 cclk or 10 lclk cycles, so the early
give-back cannot overwrite an entry still to be read. It is modelled here
and is not in the RTL.

Options ``gap=10`` and ``ready=75`` draw the workload run's gap before 10%
of data flits and its request ports ready 75% of cycles. Without them the
estimate keeps its own traffic: no gaps, request ports ready 90%. The
``present`` switch is release 1.1's response switch RTL with the estimate's
quadrant models.

No RTL, testbench or layout was changed for this run.

3 Figures
=========

Fewest response flits of any link per 1,000 lclk cycles over 200,000
cycles, with 4 entries per response, 128 reorder entries and TAGS of 32, at
seeds 1 to 10. ``make estimate`` gives the seed 1 column.

==================================================  =======  ======  ======  ==========
Switch and options                                  Seed 1   Least   Mean    Mean of
                                                                             seeds 1-5
==================================================  =======  ======  ======  ==========
Release 1.1's switch (present)                      854      848     851.9   852.6
Ideal oldest-first matcher (oldest)                 960      960     961.4   960.8
Ideal oldest-first matcher, early give-back         967      964     966.9   967.4
Heads, planned pipeline (stages 2)                  966      965     966.4   966.0
Heads, stages 2, early give-back                    973      968     970.1   970.6
Heads, stages 1                                     968      964     967.3   967.4
Heads, stages 1, early give-back                    972      970     971.0   970.8
Heads, stages 2, early give-back, ready 75          972      968     970.2   970.8
Release 1.1's switch, gap 10, ready 75              799      796     798.4   799.0
Ideal matcher, gap 10, ready 75                     904      898     901.1   901.6
Ideal matcher, early give-back, gap 10, ready 75    903      903     906.5   906.0
Heads, stages 2, gap 10, ready 75                   897      895     898.3   898.6
Heads, stages 2, early, gap 10, ready 75            905      899     902.5   902.8
Heads, stages 1, early, gap 10, ready 75            906      902     904.3   904.6
Heads, stages 2, early, gap 10, ready 90            906      898     902.7   903.8
==================================================  =======  ======  ======  ==========

The seeds were run from one build of the estimate at b7a473d with
``+seed=N`` on the estimate's binary and the options of each row; the
spread between seeds is 3 to 8 flits.

4 Calibration
=============

The gate's bias is out of date. The specification's table gives 849 for
release 1.1's switch at 4 entries, and the same estimate now gives 854 at
seed 1 and 851.9 over ten seeds for it. Measured the same way as each
candidate, the bias against the 833 of the sign-off's bench is 1.023 (mean)
to 1.025 (seed 1), and the gate is 972 to 974.

Predicted bench figures, as the candidate's estimate times 833 over release
1.1's estimate in the same model:

==================================================  ====================
Candidate                                           Predicted bench figure
==================================================  ====================
Heads, planned pipeline, ten-seed mean              945
Heads, early give-back, ten-seed mean               949
Heads, early give-back, seed 1                      949
Heads, stages 1, early give-back, ten-seed mean     949
Heads, early give-back, gap model (ten-seed mean)   942
==================================================  ====================

5 Verdict
=========

The planned port and switch give 966 (seed 1 and ten-seed mean 966.4) and
miss the gate of 970. With the early give-back the mean reaches 970.1 but
the least is 968, and against the bias measured in the same model the gate
is 972, which it misses. Only dating the heads in the match stage, which
the plan's pipeline does not have, with the early give-back reaches 970 at
every seed, and it predicts 949, short of 950, with the estimate's own
error at about 2%. The gap model, which draws the workload's gaps and ready
share and reads about 4% low against the bench (799 against 833), predicts
942 for the same switch.

Note that the workload run draws no gaps and keeps its request ports
ready in 90% of cycles (specification, section 6.2), so the gap rows above
and the cause given in the next paragraph describe other traffic than the
workload's. The verdict rests on the rows without gaps.

The cause is the workload's gap before 10% of data flits. It holds each
quadrant port and each link output for about one cycle in ten of every
packet, so even the ideal matcher, which sees every complete response at
once, gives 901 to 907 with gaps, the same as the heads. Seeing more of the
quadrant's queue no longer helps; the ports and outputs are busy.

The gate is missed. Main keeps release 1.1's RTL, and the derivative is not
started.

6 Not run
=========

- No RTL of the port or switch was written, so no workload run of the
  bench measured them.
- The estimate does not model the crossbar's request side or the link
  partners' credit; it runs the workload's response traffic only.
- A match of more than one iteration per cycle was not modelled.

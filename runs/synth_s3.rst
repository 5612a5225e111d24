.. ============================================================================
.. synth_s3.rst : synthesis after the first timing changes
.. ============================================================================

=========================================
Run s3: synthesis after the timing change
=========================================

1 Cause
=======

Commit 7bdf4b0 registered each unit's resets locally, ended every pass-through
FIFO crossing path at a flop, pipelined the receiver's counters and the
transmitter's retry window, and rewrote the response half of the crossbar so
that it offers each link ahead to the quadrant most likely to answer on it.
Run s3 is the synthesis of that commit at TAGS 32, at the slow corner with
three Vt flavours, as in s2.

2 Results
=========

The cell and flop counts by unit are given below, from the synthesis reports
(``build/synth/units.txt``), against run s2.

=================  ===========  ===========  ==========  ==========
Unit               s2 cells     s2 flops     s3 cells    s3 flops
=================  ===========  ===========  ==========  ==========
link_tx, each      8,201        1,624        9,421       1,881
rsp_return, each   about 3,800  about 1,170  4,630       1,240
link_rx, each      2,550        604          2,880       761
req_buffer, each   1,200        292          1,230       292
xbar               10,291       2,852        18,208      4,558
reg_port           972          255          1,011       255
Whole block        79,303       17,887       94,683      21,569
=================  ===========  ===========  ==========  ==========

The estimate of the layout misses cclk by 123 ps and lclk by 46 ps. The worst
cclk paths run inside the new response switch, from its held flits and
active-grant registers through about 27 levels of logic to its offer
registers. The worst lclk path is the receiver's CRC compare, 84 ps short.
The workload run gave 785 response flits per 1,000 lclk cycles against 790
before the change, and the crossbar's own unit test lost one packet of 35,720
in its drain.

3 Decision
==========

The response switch rewrite costs 7,900 cells and 1,700 flops, sets the cclk
critical path and brings no throughput, so it is taken back to the switch of
run s2 and the throughput loop is measured stage by stage instead. The other
changes stand. With the block at 94,683 cells before placement, the
specification's ceiling of 100,000 placed cells would not hold, so no unit may
grow until the crossbar has shrunk again.

4 Run s4
========

Run s4 is the synthesis of commit 544a907, with the response switch of run
s2, the link units' new token rules and the blocked-link drop. The table
gives the units that changed.

=================  =================  ==========
Unit               s4 cells           s4 flops
=================  =================  ==========
link_tx, each      9,014              1,865
rsp_return, each   about 4,420 1,240
link_rx, each      about 2,830 763
req_buffer, each   about 1,330 306
xbar               11,614             3,384
reg_port           924                259
Whole block        85,497             20,407
=================  =================  ==========

The estimate of the layout now misses cclk by 51 ps, in the request buffer's
read side (head pointer to stage pointer), and lclk by 35 ps. The ideal-clock
report before repair gives -160 ps and a TNS of -17,903 ps.

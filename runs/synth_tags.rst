.. ============================================================================
.. synth_tags.rst : first synthesis and the choice of TAGS
.. ============================================================================

==================================
Run s1 and s2: first synthesis
==================================

1 Cause
=======

The plan sizes the block at about 50,000 placed cells and 14,100 flops, and
leaves TAGS between 32 and 96 to bring the placed cell count nearest that
figure. The first synthesis of the whole RTL (s1, TAGS 64, slow corner, three
Vt flavours) gave far more, so TAGS was set to its lowest accepted value (s2).

2 Results
=========

The cell and flop counts of the two runs are given below, from the synthesis
reports (``build/synth/units.txt`` and ``results.txt``).

=================  =============  ==========  =============  ==========
Unit               s1 cells       s1 flops    s2 cells       s2 flops
=================  =============  ==========  =============  ==========
link_tx, each      8,201          1,624       8,201          1,624
rsp_return, each   6,700          1,836       about 3,800    about 1,170
link_rx, each      2,550          604         2,550          604
req_buffer, each   1,200          292         1,200          292
xbar               10,291         2,852       10,291         2,852
reg_port           972            255         972            255
Whole block        89,710         20,591      79,303         17,887
=================  =============  ==========  =============  ==========

The s2 figures for rsp_return are the differences of the totals spread over
the four links, not counted unit by unit.

3 Diagnosis
===========

The plan's budget missed three things. The pass-through FIFO of each
transmitter is 1,024 flops of data alone. The two CRC-32 trees of each link,
over 128 bits a cycle, take about 2,000 cells each. The crossbar registers its
quadrant inputs and keeps a spare output register per quadrant port, which
the plan's 1,100 flops did not count. The tag table is the only part that
TAGS moves, at about 370 cells a tag over the four links.

4 Decision
==========

TAGS is 32, the value in the accepted range nearest the planned size. It
leaves 64-byte reads bound by the 128-flit reorder buffer (25 responses in
flight), so the workload's throughput does not depend on it. 16-byte reads
are then bound at 2 x 32 = 64 flits per round trip, and the specification
states the measured figure. The block stays above the planned cell count and
within the specification's ceiling of 100,000 cells.

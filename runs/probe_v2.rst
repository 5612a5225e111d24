.. ============================================================================
.. probe_v2.rst : record of run v2, the workload of release 1.5 at other draws
.. ============================================================================

==================================================
Run v2: release 1.5's workload at other seeds
==================================================

Sources: commit 0c207b5, release 1.5's RTL (that of commit 0686a91) with the
testbench of release 1.5. Release 1.5's ``make bench`` gave 825 response
flits per 1,000 lclk cycles in the workload run, against 832 for release
1.4. The change alters no cycle of traffic without errors, so this probe
ran the workload at other draws to tell a change of the figure from a
change of the draw.

Method
======

The cycle simulator's build of the testbench in the testbench's build
folder at that commit ran ``+test=workload +seed=N +period_ns=0.8888`` for
seeds 1 to 10, five at a time. Run v1 (``probe_v1.rst``) ran release 1.4 at
the same seeds. No file of the repository was changed for it.

Result
======

The figures are given below, in response flits per 1,000 lclk cycles on the
slowest link.

======  ===========  ===========
Seed    Release 1.4  Release 1.5
======  ===========  ===========
1       840          844
2       847          827
3       830          855
4       851          832
5       819          821
6       851          848
7       832          840
8       831          837
9       810          830
10      832          840
Mean    834.3        837.4
======  ===========  ===========

Each seed gives a different figure in the two releases, so the traffic that
a seed draws is not the same. The longer INIT exchange, nine flits each
way, starts the traffic some cycles later, and the models draw their random
choices cycle by cycle. Over the ten seeds the two releases agree within
their spread (810 to 851 and 821 to 855), and release 1.5 is 3 flits higher
on average. The default draw's 825 is a draw of release 1.5's traffic, not
a loss of throughput. The other workload figures of ``make bench`` moved
the same way: 16-byte reads from 545 to 540, 64-byte writes from 522 to
531, and the pass-through latency stayed at 14,207 ps. Only the workload
figure was run at other seeds.

.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

=====================
Truckee-LSW run table
=====================

Each run that decided something is listed below with the commit of its
sources, the stage it reached and its figures at the slow corner. Slacks
before the clock tree are with ideal clocks, 5% derates and the specified
uncertainty. From the clock tree on, WNS and TNS are setup in func mode at
SS, and hold is the worst over the timed modes at FF. Area is standard cells
and macros. Runs p2 and p3 ran on the sources from which commits 6a3abd5 to
0cb3827 were made (6a3abd5^ with the flow of the work tree). A record of each
run is in this folder, named in the last column.

=====  ========  ==========  =========  ==========  ==========  ========  =========  =====  ===========  =================
Run    Commit    Stage       Cells      WNS (ps)    TNS (ps)    Hold      Overflow   DRC    Area (um2)   Record
=====  ========  ==========  =========  ==========  ==========  ========  =========  =====  ===========  =================
s1     6031ab3   synthesis   89,710     -209        -87,821     n/a       n/a        n/a    22,646       synth_tags.rst
s2     5f0a29d   synthesis   79,303     -121        -34,239     n/a       n/a        n/a    21,138       synth_tags.rst
p0     trial     placement   n/a        -115        n/a         n/a       2,206      n/a    n/a          place_fence.rst
p1     0903517   placement   86,356     -152        -16,353     -6.6      218        n/a    23,496       place_p1.rst
s3     7bdf4b0   synthesis   94,683     -350        -75,147     n/a       n/a        n/a    23,411       synth_s3.rst
p2     6a3abd5^  routing     113,192    3.2         0           5.4       0          1,060  26,789       route_p2.rst
p3     6a3abd5^  GDS         113,052    19.7        0           7.4       1          0      26,757       layout_p3.rst
so1    6a3abd5^  sign-off    113,052    23          0           -188      n/a        0      26,757       layout_p3.rst
p4     c53e56a   GDS         115,093    25.1        0           -5.0      0          0      26,810       layout_p4.rst
so2    c53e56a   sign-off    115,093    9.5         0           5.4       n/a        0      26,810       layout_p4.rst
p5     d6a8bfe   GDS         114,658    19.5        0           5.1       0          0      26,762       layout_p5.rst
s4     544a907   synthesis   85,497     -160        -17,903     n/a       n/a        n/a    22,338       synth_s3.rst
p6     1d47ab6   GDS         104,104    35.2        0           -9.0      8          0      25,703       layout_p6.rst
so3    1d47ab6   sign-off    104,104    38.2        0           7.0       n/a        n/a    25,703       layout_p6.rst
p7     ba1b17e   GDS         115,229    15.4        0           6.1       1          0      26,884       layout_p7.rst
p8     e4ac4bd   GDS         102,098    42.1        0           4.4       0          0      25,439       layout_p8.rst
so4    e4ac4bd   sign-off    102,098    30.9        0           6.9       n/a        n/a    25,439       layout_p8.rst
p9     fe97bea   GDS         103,020    14.7        0           4.9       0          0      25,431       layout_p9.rst
so5    fe97bea   sign-off    103,020    18.7        0           7.1       n/a        0      25,431       layout_p9.rst
so5b   fe97bea   drop only   103,020    n/a         n/a         n/a       n/a        n/a    25,431       layout_p9.rst
p10    eb984d9   GDS         102,729    17.7        0           6.8       2          0      25,430       layout_p10.rst
p11    4e4827b   GDS         107,031    15.8        0           6.0       0          0      26,071       signoff_so7.rst
so6    7241a72   sign-off    106,915    n/a         n/a         n/a       0          n/a    26,090       signoff_so7.rst
so7    b55bb39   sign-off    106,915    21.2        0           5.7       0          0      26,090       signoff_so7.rst
so8    35d5276   sign-off    106,915    21.2        0           5.7       0          0      26,090       signoff_so8.rst
so9    0294d42   sign-off    106,737    30.4        0           6.9       0          0      26,051       signoff_so9.rst
e1     4acb228   ECO         106,915    17.9        0           3.8       n/a        0      26,090       eco1_e1.rst
so10   86614d7   sign-off    106,915    21.2        0           5.7       0          0      26,090       signoff_so10.rst
p12    8511090   GDS         96,165     15.5        0           6.4       0          0      25,152       layout_p12.rst
p13    trial     GDS         93,898     18.3        0           0.1       0          0      25,023       layout_p12.rst
p14    f7425da   GDS         93,576     21.0        0           7.1       1          0      24,969       layout_p12.rst
so11   e8d8aa0   sign-off    93,576     21.2        0           6.8       1          0      24,969       signoff_so11.rst
p15    3726307   GDS         94,807     27.0        0           7.3       0          0      25,206       layout_p15.rst
so12   b0cea37   sign-off    94,043     21.5        0           6.2       0          0      25,104       signoff_so12.rst
so13   ce560b9   sign-off    94,043     21.5        0           6.2       0          0      25,104       signoff_so13.rst
so14   1aa97ff   sign-off    96,678     28.1        0           7.2       0          0      25,371       signoff_so14.rst
so15   0f9d142   sign-off    96,678     28.1        0           7.2       0          0      25,371       signoff_so15.rst
v1     0f9d142   bench       n/a        n/a         n/a         n/a       n/a        n/a    n/a          probe_v1.rst
p16    3192d7f   final       97,265     14.1        0           -4.1      0          0      25,587       layout_p16.rst
p17    0686a91   final       n/a        20.9        0           4.6       0          0      n/a          layout_p16.rst
p18    e03afd1   final       98,168     18.6        0           6.2       0          0      25,648       layout_p16.rst
p19    trial     final       98,206     54.2        0           7.4       0          0      25,773       layout_p16.rst
p20    4f3909b   final       98,191     54.2        0           7.4       0          0      25,772       layout_p16.rst
v2     0c207b5   bench       n/a        n/a         n/a         n/a       n/a        n/a    n/a          probe_v2.rst
so16   5645e17   sign-off    98,191     39.0        0           6.8       0          0      25,772       signoff_so16.rst
=====  ========  ==========  =========  ==========  ==========  ========  =========  =====  ===========  =================

Run p12 ran on the flow of commit 4804e1d with the RTL of 8511090, and run
p13 on the flow of f7425da with that RTL. Their WNS and hold are the flow's
own at the final stage. Run p15 ran on the RTL of commit 3726307 with the
floorplan script of 968fd30, and its figures are the flow's own. Run so13
rebuilt run so12's layout byte for byte from commit ce560b9.
Run so15 rebuilt run so14's layout from commit 0f9d142, whose sources
differ from 1aa97ff in documents only; its final database is byte for byte
run so14's.

Run v1 changed no source and reached no stage of the layout: it ran the
bench at other seeds of its random draw, at commit 0f9d142. Its record is
``probe_v1.rst``.

Runs p16 to p20 took release 1.5's RTL through the flow to the final
database, without the GDS, in the working checkout's build folder; their
figures are the flow's own, and the overflow counts the edges short of
tracks in global routing's last pass. Run p19 was a trial of the ECO's limit repair at a slew margin of
20%, not kept. Run v2 changed no source and reached no stage of the layout:
it ran release 1.5's workload at seeds 1 to 10, at commit 0c207b5. Its
record is ``probe_v2.rst``. Run so16 rebuilt run p20's final database byte for byte
from a clean checkout of commit 5645e17 and signed it off whole.

Run t4 changed no source and reached no stage of the layout: it is the
closed-loop estimate of a response-head quadrant port, the fourth attempt on
the throughput goal, at commit b7a473d. Its record is ``estimate_t4.rst``.

Run g1 changed no source and reached no stage of the layout: it measured
release 1.1's power by group and by kind of cell, the load-enable share of
every register bank in the workload run, and the standard-cell power
predicted with clock gates on the idle banks (48.1 against 61.9 mW, 22.2%
less), at commit 5ce5cb8. Its record is ``power_g1.rst``.

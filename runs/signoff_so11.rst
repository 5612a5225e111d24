.. ============================================================================
.. signoff_so11.rst : release 1.2 from one clean checkout, signed off
.. ============================================================================

==================================================================
Run so11: release 1.2, the gated block, from one clean checkout
==================================================================

1 Run
=====

Commit e8d8aa0 was cloned afresh beside the folder that holds the locked
limits, with ``build/`` a link to an empty folder, and ``make signoff
SIGNOFF_ARGS=--record`` ran there: synthesis and every layout stage with 8
threads, the whole sign-off on 8 cores, and the six own checks. It exited 0
after 67 minutes. The final DEF and netlist equal run p14's byte for byte
(record ``layout_p12.rst``). ``make handoff``, ``make handoff-check`` and
``make handoff-diff`` then ran in the same checkout.

Two earlier starts of this run were stopped. The first, at commit 729e98c,
showed the sign-off's RTL check stopping on the gated arrays, which it read
as a memory written under many clocks (commit 6aaee1a made each word and
slot a register of its own). The second, at commit ce34824, showed the
crossings check missing the listed FIFO words and slots under their new
names (commit e8d8aa0).

2 Sign-off
==========

.. code-block:: text

   SIGNOFF OPEN truckee (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_rsp_flits_per_kcycle: 833 (at least 950) [open: ...]
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=76603 ... power_mw=209.14 ... setup_slack_ns=0.021178 hold_slack_ns=0.006772 ... cell_power_mw=47.868

The power goal (``cell_power_mw``, at most 52.59 mW) passed with 47.87 mW.
The record check wrote release 1.2's figures to ``runs/signoff.csv`` in
place of release 1.0's under ``truckee`` (review row R40). Release 1.1's
stay under ``truckee_eco1`` there and in the table below. Every other check
passed, among them bench, coverage (98.3% and 96.7% of lines and branches),
mutants (96.7% and 85.0%, with mutants 3, 94, 107 and 108 surviving as in
release 1.1), gate simulation, equivalence, the RTL match, crossings, LVS,
DRC, static drop and every timing check.

Setup and hold from the sign-off's own extraction, in ps:

=========  ======  ============  ============  ============  ============
Mode       Corner  Setup, 1.1    Setup, 1.2    Hold, 1.1     Hold, 1.2
=========  ======  ============  ============  ============  ============
func       SS      21.2          21.2          21.5          21.5
func       TT      144.0         148.8         12.8          12.3
func       FF      206.8         213.4         7.0           7.1
shift      SS      214.5         216.9         21.5          21.5
shift      TT      277.5         280.6         12.8          12.3
shift      FF      313.0         314.0         7.0           7.1
capture    SS      21.2          21.2          21.5          21.5
capture    TT      144.0         148.8         12.8          12.3
capture    FF      206.8         213.4         5.7           6.8
=========  ======  ============  ============  ============  ============

The worst setup path at SS is a bounded crossing, from a pass-through FIFO
word (cclk) to the FIFO's head register (lclk) against the 400 ps bound, as
in release 1.1.

3 Power
=======

The sign-off's groups, at TT in the workload run, in mW:

=======================================  ===========  ===========
Group                                    Release 1.1  Release 1.2
=======================================  ===========  ===========
Clock                                    15.56        11.54
Sequential                               34.11        23.98
Combinational                            12.20        12.35
Leakage, within the groups above         2.65         2.70
Standard cells (power - macro power)     61.87        47.87
Macros (Liberty and the SOW's 44 mW)     161.22       161.28
Total                                    223.09       209.14
Block with the SRAMs at the SOW figures  105.87       91.87
=======================================  ===========  ===========

The standard cells take 22.6% less, against 22.2% predicted by run g1
(48.11 mW). ``make power-split`` on this run gives the kinds: registers
34.11 to 23.98 mW, clock leaves 12.91 to 9.56 mW, the upper tree with the
controllers and the 160 gates 2.63 to 1.95 mW, synthesized logic 8.14 to
7.72 mW, hold buffers 0.87 to 0.85 mW, and other repair buffers 2.66 to 3.14
mW. Leakage rose by 0.05 mW with the SLVT tree cells.

4 Own checks
============

.. code-block:: text

   occ-check              PASS  PASS
   reset-check            PASS  PASS
   scan-shift             PASS  PASS
   vt-share               PASS  PASS SLVT share 7.47%, limit 35%
   floorplan-check-final  PASS  11 passed, 0 failed
   clock-report           PASS  PASS

The clock report gives, at SS in func mode, lclk 302.3 ps of insertion and
36.4 ps of skew and cclk 270.3 and 43.4 ps, and in shift sclk reaches the
lclk and cclk trees in 309.1 and 275.6 ps. The floorplan check reports the
52% utilization rule as waived (50.84% at the kept outline), and reaches
all 160 bank gates on the scan enable tree. The scan shift simulation
passes through all 49 chains, and the reset check finds every output known.

5 Hand-off
==========

``make handoff`` built the views from the final database and the
sign-off's parasitics, and ``make handoff-check`` read them back with the
sign-off's slack in every mode and corner (capture hold at FF 7.1 against
6.8 ps, as the views' constraints name the reference registers chosen at
SS). ``make handoff-diff`` compared them with release 1.1's, built by ``make
handoff`` in a checkout of commit 86614d7:

.. code-block:: text

   abstract: equal but for its comment lines; pins 2278 and 2278, 0 differ in shape or layer, 0 added
   timing model SS: 3342 and 3342 arcs, the same pins, related pins and types; 4472 arcs with other values, largest change 933.10 ps at scan_out[4] from lclk (rising_edge)
   netlist: 106935 and 93596 cells, 29644 added, 42983 removed, 36727 of another master, 285730 pins on another net
   gds: 1861992 and 1792095 placements in truckee, 1577380 gone, 1507483 new

Every arc keeps its pins, related pin and type. Apart from the scan outputs,
which follow the new chain order, the largest changes at SS are 536 ps in an
output table (``reg_rdata[6]`` from rclk, at the table's largest load), 181
ps in a setup table (``scan_in[43]``), 107 ps in rclk's minimum period and
63 ps in the clock tree path arcs. In the read-back the views' latest output
arrivals lie 18 to 42 ps before the netlist's, and the read-back passed
as a whole.

6 Not run
=========

The SRAM inputs' hold repair at its cause and the gated banks' data-input
hold buffers are not done (record ``layout_p12.rst``). Release 1.2 is not
closed, so release 1.1 stays the released block.

.. ============================================================================
.. power_g1.rst : release 1.1's power by group, and the gating estimate
.. ============================================================================

===========================================================================
Run g1: release 1.1's power by group, enable shares and the gating estimate
===========================================================================

1 Question
==========

Release 1.2 is to spend at least 15% less standard-cell power
(``power_mw - macro_power_mw`` in the sign-off's workload run) than release
1.1, by clock gates on idle register banks and hold repair at its cause.
This run measures release 1.1's power by group and by kind of cell, measures
the load-enable share of every register bank in the workload run, and
predicts the standard-cell power with the gates. Below 15% the release is not
built.

2 Release 1.1's power
=====================

Release 1.1's database was rebuilt from commit 5ce5cb8 with ``make
build/eco1/flow/final.gds`` from an empty build folder, in 8 minutes. Its
final DEF and database equal run so10's byte for byte (``5ef81e31`` for the
ECO's DEF, ``959de194`` for the frozen database). The sign-off's power check
ran alone on it:

.. code-block:: text

   signoff run signoff/truckee_eco1.toml --only power -j 8 --out build/power_r11
   PASS  power        5 of 5 items passed, 802 s
   figures: power_mw=223.09

The groups of that run, and the split by kind of cell that ``make power-split
POWER_RUN=build/power_r11 POWER_DEF=build/eco1/flow/final.def`` adds up from
its instance table, are given below in mW:

=====================================  =========  ======
Group or kind                          Cells      Power
=====================================  =========  ======
Total (``power_mw``)                               223.09
Macros (``macro_power_mw``)            20         161.22
Standard cells                         106,915    61.87
Clock (sign-off group)                             15.56
Sequential (sign-off group)                        34.11
Combinational (sign-off group)                     12.20
Leakage, within the groups above                  2.65
Synthesized registers                  21,275     34.11
Synthesized logic                      66,784     8.14
Clock tree, leaf level                 1,013      12.91
Clock tree, upper levels, controllers  134        2.63
Hold buffers at port inputs            1,154      0.04
Hold buffers at SRAM inputs            2,228      0.66
Hold buffers at register inputs        3,049      0.17
Other timing repair buffers            6,127      2.66
Port buffers                           2,150      0.43
Scan enable tree, restructured, ties   3,001      0.14
=====================================  =========  ======

The macros' 161.22 mW are the kit Liberty's 117.22 mW and the 44 mW that the
limits add (3 mW for each of the 4 256x128 RAMs and 2 mW for each of the 16
register files, the statement of work's figures). The Liberty charges every
edge of each SRAM clock pin, read or not, so the SRAM models' clock-pin energy
stands for a model value, and the block at the statement of work's SRAM
figures takes 61.87 + 44 = 105.87 mW. The hold buffers take 0.87 mW in all:
hold repair is a matter of area here, not of power.

3 Enable shares
===============

``make enable-shares`` elaborates the RTL with Yosys (memories as flops with
a write enable for each word), groups the flops into banks by clock, load
enable and synchronous reset, and runs the workload with a counter on each
bank's enable. It took 8 minutes. The run gives the bench's own figures (832
response flits per 1,000 lclk cycles and 14,207 ps in ``make bench``), so
the counters change nothing. The elaboration has 21,283 flops against the
netlist's 21,275: Yosys keeps 12 unread registers that synthesis removes
and drops 4 constant ones that it keeps. Its enables fall into three kinds:
from a register (``register``), from logic on registers only (``state``,
which includes SRAM read data) and from an input port (``port``, only the
crossbar's quadrant request queues, through ``qdN_req_ready``). ``make
enable-shares-selftest`` removes one bank's count from the log and sees the
report fail.

The banks of at least 8 bits on lclk and cclk, with the four links' copies
and an array's words on one line, are listed below (grouped from
``build/enable_shares/banks.csv``). The share is the part of the domain's
clock edges on which the bank loads. ``none`` is a bank without a load
enable, which loads on every edge.

=================================================================  =====  =====  =====  =============  ========
Bank                                                               Clock  Banks  Width  Enable share   Enable
=================================================================  =====  =====  =====  =============  ========
``u_link_tx.replay_address``                                       lclk       4      8  0.000          state
``u_link_tx.replay_end``                                           lclk       4      8  0.000          state
``u_link_tx.u_pass_fifo.store[*]``                                 cclk      32    128  0.000-0.001    state
``u_reg_port.u_core_domain.snapshot``                              cclk       1     32  0.000          state
``u_reg_port.u_link_domain.snapshot``                              lclk       1     32  0.001          state
``u_rsp_return.{table_base[*], table_slid[*], table_tag[*]}``      cclk     128     18  0.014-0.016    state
``u_link_tx.sent_high``                                            lclk       4     16  0.015          state
``u_link_rx.{count_full[0], count_low[7:0], count_low_full[0]}``   lclk       4     10  0.015          state
``u_link_rx.{count_full[1], count_low[15:8], count_low_full[1]}``  lclk       4     10  0.015          state
``u_link_rx.count_high[15:8]``                                     lclk       4      8  0.015          state
``u_link_rx.count_high[7:0]``                                      lclk       4      8  0.015          state
``u_link_tx.retry_pointer``                                        lclk       4      8  0.015          register
``u_link_rx.retry_timer``                                          lclk       4      9  0.015          state
``u_reg_port.u_core_domain.config_copy``                           cclk       1     25  0.015          state
``u_reg_port.u_link_domain.config_copy``                           lclk       1     11  0.016          state
``u_link_tx.u_pass_fifo.length_select and 3 more``                 lclk       4     48  0.019          state
``u_req_buffer.head_lng and 4 more``                               cclk       4     23  0.103-0.107    state
``u_rsp_return.{place_lng, place_slot, place_slot_valid}``         cclk       4     10  0.103-0.107    state
``u_rsp_return.complete_onehot and 3 more``                        cclk       4     53  0.103-0.108    state
``u_rsp_return.alloc_addr and 3 more``                             cclk       4     29  0.103-0.108    state
``u_req_buffer.{out_flit[127:19,9:0], out_last}``                  cclk       4    120  0.106-0.111    state
``u_req_buffer.{free_gray, free_ptr}``                             cclk       4     14  0.106-0.112    state
``u_rsp_return.packet_error and 4 more``                           lclk       4     17  0.114-0.119    state
``u_rsp_return.{release_slot, released_gray, released_tags}``      lclk       4     21  0.115-0.120    state
``u_link_rx.crc``                                                  lclk       4     32  0.128-0.132    state
``u_link_rx.last_good``                                            lclk       4      8  0.129-0.135    state
``u_link_tx.rrp_sent``                                             lclk       4      8  0.134-0.139    state
``u_link_tx.ack_pointer``                                          lclk       4      8  0.139-0.144    state
``u_link_rx.{packet_command, packet_length, packet_length_ok}``    lclk       4     11  0.140-0.144    state
``u_rsp_return.outstanding``                                       cclk       4      8  0.184-0.190    state
``u_req_buffer.out_flit[18:10]``                                   cclk       4      9  0.209-0.219    state
``u_rsp_return.complete_count_step and 2 more``                    cclk       4     24  0.411-0.431    state
``u_rsp_return.{read_gray, read_ptr}``                             lclk       4     16  0.456-0.478    state
``u_rsp_return.{release_addr, release_gray}``                      lclk       4     16  0.456-0.478    state
``u_rsp_return.place_flit and 3 more``                             cclk       4    137  0.513-0.538    register
``u_rsp_return.writing_onehot``                                    cclk       4     32  0.528-0.553    state
``u_rsp_return.{out_flit[127:96,23:0], out_last}``                 lclk       4     57  0.569-0.597    state
``u_rsp_return.out_flit[63:24]``                                   lclk       4     40  0.569-0.597    state
``u_rsp_return.out_flit[95:64]``                                   lclk       4     32  0.569-0.597    state
``u_link_tx.crc``                                                  lclk       4     32  0.578-0.605    state
``u_link_tx.{sent_low, sent_low_full}``                            lclk       4     17  0.593-0.620    register
``u_xbar.u_response.capture_flit[511:384]``                        cclk       1    128  0.987          state
``u_xbar.u_response.capture_flit[255:128]``                        cclk       1    128  0.987          state
``u_xbar.u_request.g_quad[0].u_queue.out_flit``                    cclk       1    128  0.987          port
``u_xbar.u_request.g_quad[2].u_queue.out_flit``                    cclk       1    128  0.987          port
``u_xbar.u_response.capture_flit[383:256]``                        cclk       1    128  0.988          state
``u_xbar.u_request.g_quad[1].u_queue.out_flit``                    cclk       1    128  0.988          port
``u_xbar.u_response.capture_flit[127:0]``                          cclk       1    128  0.989          state
``u_xbar.u_request.g_quad[3].u_queue.out_flit``                    cclk       1    128  0.990          port
``u_link_rx.buf_flit and 231 more``                                lclk       1   4255  1.000          none
``u_link_tx.u_pass_fifo.drop and 151 more``                        cclk       1   2067  1.000          none
``u_link_rx.{stage2_flit, stage2_header}``                         lclk       4    129  1.000          none
``u_link_tx.ack_valid and 16 more``                                lclk       4     45  1.000          none
``u_link_rx.absorbing and 21 more``                                lclk       4     33  1.000          none
``u_xbar.u_request.{pass_flit[127:0], pass_last[0]}``              cclk       1    129  1.000          state
``u_xbar.u_request.{pass_flit[255:128], pass_last[1]}``            cclk       1    129  1.000          state
``u_xbar.u_request.{pass_flit[383:256], pass_last[2]}``            cclk       1    129  1.000          state
``u_xbar.u_request.{pass_flit[511:384], pass_last[3]}``            cclk       1    129  1.000          state
``u_rsp_return.done``                                              cclk       4     32  1.000          none
``u_xbar.u_request.skid_valid and 9 more``                         cclk       1    112  1.000          none
``u_link_tx.{freed_seen, gain_total, held_failed, owed_gain}``     lclk       4     22  1.000          none
``u_link_tx.{token_returned, token_total}``                        lclk       4     15  1.000          none
``u_link_tx.{entry_pending, free}``                                lclk       4      9  1.000          none
``u_rsp_return.{space_free, tag_room}``                            cclk       4      9  1.000          none
``u_link_rx.idle_count``                                           lclk       4      8  1.000          state
``u_link_tx.owed``                                                 lclk       4      8  1.000          none
``u_link_tx.write_pointer``                                        lclk       4      8  1.000          none
``u_link_tx.{held_entries, held_freed}``                           lclk       4      8  1.000          none
``u_rsp_return.tags_in_use``                                       cclk       4      8  1.000          none
``u_lclk_ctrl.capture_seen and 4 more``                            lclk       1     11  1.000          none
``u_cclk_ctrl.capture_seen and 4 more``                            cclk       1     11  1.000          none
=================================================================  =====  =====  =====  =============  ========

The rclk domain (163 flops) and the controllers' sclk flops are not
candidates.

4 Candidates
============

Two banks hold most of the idle flops and their enables come from
registered state:

- the pass-through FIFO's words (``u_link_tx.u_pass_fifo.store``, 8 words of
  128 bits in each link), written 0.05% of cclk cycles, since the workload
  has no pass-through traffic in its measured window;
- the response return's tag table slots (``table_base``, ``table_lng``,
  ``table_tag`` and ``table_slid``, 22 bits in each of 32 slots in each link),
  written at a slot's reservation, 1.5% of cclk cycles each.

Both load from the cclk write side. That is 32 and 128 gates for 6,912
flops. The slots' one-bit error and poison flags have enables of their own
and stay on the free clock. The other idle banks are small (under 0.2 mW
each, such as the register port's snapshots and the transmitters' replay
pointers) or load in about one cycle of ten and hold few flops, such as the
request buffer's output flit (480 flops at 11%, about 0.9 mW, with an enable
16 cells deep). Banks that load whenever they are empty, the crossbar's
capture, spare, output and pass registers, load in 99% of cycles or have no
enable, and are not gated.

5 Estimate
==========

For each gated register the saving is (1 - share) times its flops' power and
their share of the clock leaves that drive them. A gate with its clock shut
costs about 2.8 fJ a cycle at TT (2.2 fF of clock pin and the internal
energy of its Liberty tables), 3.5 uW at 1.25 GHz, taken as 4 uW. About half
of the SRAM inputs' hold buffers are taken to go: 1,268 of the 1,740 SRAM
inputs with hold buffers have one, and one tree level is about 20 ps at FF.
The feedback multiplexers that the gated flops lose are not counted.
``make power-estimate POWER_RUN=build/power_r11 POWER_DEF=build/eco1/flow/final.def``
gives:

.. code-block:: text

   register                                 words  flops   share  flops mW  leaf mW  saved mW
   g_link[*].u_link_tx.u_pass_fifo.store       32   4096  0.0005     6.029    2.360     8.386
   g_link[*].u_rsp_return.table_base          128    896  0.0150     1.349    0.506     1.828
   g_link[*].u_rsp_return.table_lng           128    512  0.0150     0.769    0.294     1.047
   g_link[*].u_rsp_return.table_tag           128   1152  0.0150     1.675    0.664     2.304
   g_link[*].u_rsp_return.table_slid          128    256  0.0150     0.365    0.145     0.502

   registers and their clock leaves, saved                 14.067 mW
   gates, 160 at 4.0 uW with the clock shut                -0.640 mW
   hold buffers, saved                                      0.330 mW
   standard cells now                                      61.871 mW
   standard cells predicted                                48.114 mW
   saving                                                    22.2 %  (goal at least 15.0 %)
   ESTIMATE PASS

Without the hold buffers and with twice the gate cost, the saving is 20.2%.
The estimate passes its gate, so release 1.2 is built with these 160 gates.
The block at the statement of work's SRAM figures is predicted at 92.1 mW.

6 Not done
==========

The estimate counts the clock leaves evenly among their registers. It does
not model the tree that the layout will build below the gates, the
multiplexers that go, or a change of the other repair buffers.

# ============================================================================
# truckee.toml : sign-off configuration of the flat block
# ============================================================================

include = ["signoff/truckee.limits.toml", "signoff/truckee.power.toml"]
design  = "design.json"
patience = 2

[files]
synth = "build/synth/truckee.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by location in the layout"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
          "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
          "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register has bits above 15, and reserved bits ignore writes"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Each chain's last flop drives scan_out in every mode, but the chip test
# controller reads scan_out only in shift mode, where every register is on sclk
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
modes  = ["func", "capture"]
reason = "scan_out is read only in shift mode, with every register on sclk"

[[crossing]]
scheme = "synchroniser"
from   = ["occ_lclk_en", "occ_cclk_en"]
reason = "capture triggers from the chip test controller, synchronised in each clock controller"

[[crossing]]
scheme = "reset"
from   = ["lrst_n", "crst_n", "rrst_n"]
reason = "domain resets, asserted asynchronously and released through a reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["g_link[*].u_req_buffer.write_gray", "g_link[*].u_req_buffer.free_gray",
          "g_link[*].u_rsp_return.complete_gray", "g_link[*].u_rsp_return.release_gray",
          "g_link[*].u_rsp_return.released_gray", "g_link[*].u_rsp_return.slot_gray",
          "g_link[*].u_link_tx.u_pass_fifo.write_gray", "g_link[*].u_link_tx.u_pass_fifo.read_gray"]
reason = "Gray-coded pointers and counts that move by one per source cycle, bounded at 400 ps"

[[crossing]]
scheme = "synchroniser"
from   = ["g_link[*].u_link_tx.initialized", "g_link[*].u_req_buffer.link_flag",
          "g_link[*].u_req_buffer.u_core_reset.flag", "g_link[*].u_rsp_return.u_core_reset.flag",
          "g_link[*].u_rsp_return.u_link_reset.flag", "u_reset_ctrl.core_hold_link",
          "u_reset_ctrl.core_hold_reg", "u_reset_ctrl.link_hold_core", "u_reset_ctrl.link_hold_reg",
          "u_lclk_ctrl.functional", "u_cclk_ctrl.functional"]
reason = "level flags (link up, reset handshakes, clock controller idle) that hold until seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.u_link_channel.request", "u_reg_port.u_core_channel.request",
          "u_reg_port.u_link_domain.acknowledge", "u_reg_port.u_core_domain.acknowledge"]
reason = "four-phase request and acknowledge of the register port's domain handshakes"

# The status select is copied every lclk cycle. The channel holds it from
# before its request rises, and the word it picks is taken only on the
# synchronised request, two lclk cycles or more after it has settled.
[[crossing]]
scheme = "other"
from   = ["u_reg_port.u_link_channel.data"]
to     = ["u_reg_port.link_select_copy"]
reason = "status select held by the register clock from before the request until the acknowledge, checked by the bench assertion status_select_held"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.u_link_channel.data", "u_reg_port.u_core_channel.data"]
reason = "configuration held by the register clock from request to acknowledge, taken on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.u_link_domain.snapshot", "u_reg_port.u_core_domain.snapshot"]
reason = "status snapshot held by the domain from acknowledge to release, read on the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["g_link[*].u_link_tx.u_pass_fifo.g_store[*].flit"]
reason = "pass-through FIFO words, read only behind the synchronised Gray write pointer"

# A slot's fields are written at its reservation and as its response
# arrives, and no longer once the slot is complete. The release takes them
# only for a slot that the synchronised slot count shows complete, and the
# slot is not reserved again until the release has returned its tag.
[[crossing]]
scheme = "qualified"
from   = ["g_link[*].u_rsp_return.g_slot[*].lng", "g_link[*].u_rsp_return.g_slot[*].tag",
          "g_link[*].u_rsp_return.g_slot[*].slid", "g_link[*].u_rsp_return.table_error",
          "g_link[*].u_rsp_return.table_poison"]
reason = "tag table fields of a completed slot, held until its tag returns, taken only behind the synchronised Gray slot count"

# ----------------------------------------------------------------------------
# Clocks and ports outside the specification's modes
# ----------------------------------------------------------------------------
# The clock controllers keep two registers on the raw sclk and thirteen on the
# raw fast clock, so sclk is timed in func mode and lclk and cclk in shift mode.
[[timing.clock]]
name = "sclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.200]

[[timing.clock]]
name = "lclk"
modes = ["shift"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cclk"
modes = ["shift"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.030]

# In shift mode every input follows the test controller's sclk timing
[[timing.port]]
name = "lnk*"
modes = ["shift"]
input_ns = [5.0, 9.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "qd*"
modes = ["shift"]
input_ns = [5.0, 9.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [5.0, 9.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [5.0, 9.0]
output_ns = [0.0, 1.0]

# ----------------------------------------------------------------------------
# Directed cases: link faults, routing, resets, test modes, model counterexamples
# ----------------------------------------------------------------------------
[[extra_bench]]
top       = "tb_truckee"
files     = ["tb/tb_pkg.sv", "tb/ref_model.sv", "tb/scoreboard.sv", "tb/link_partner.sv",
             "tb/quad_model.sv", "tb/reg_host.sv", "tb/tb_truckee.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=link_tokens", "+test=retry_loss", "+test=cube_error", "+test=stale_response",
             "+test=cut_packets", "+test=scan_modes", "+test=model_link", "+test=model_init_repeat",
             "+test=model_init_lost", "+test=model_init_hold", "+test=model_init_negative",
             "+test=response_fields", "+test=response_order",
             "+test=reinit_long", "+test=retry_control", "+test=config_kept",
             "+test=error_reuse", "+test=core_write_head",
             "+test=reinit_kept_up", "+test=config_switch", "+test=config_reset_route",
             "+test=lng_over_free", "+test=core_status_drain", "+test=answer_hold",
             "+test=model_close_late", "+test=model_flit_framed", "+test=model_init_recount",
             "+test=single_failure", "+test=repeat_after_wait", "+test=hold_idle_flit",
             "+test=first_replay", "+test=model_two_images", "+test=model_raised_replay",
             "+test=model_kept_header", "+test=image_token_return",
             "+test=image_init_request", "+test=image_behind_error",
             "+test=model_no_group", "+test=poll_behind_reads"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Standard cells in the workload run at 85% of release 1.1's 61.871 mW at
# most (run g1). The SRAMs are left out, since their models charge every
# edge of the free-running SRAM clocks.
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 52.59

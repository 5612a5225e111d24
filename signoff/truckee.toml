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
             "+test=model_init_lost", "+test=model_init_hold", "+test=model_init_negative"]

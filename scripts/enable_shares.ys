# ============================================================================
# enable_shares.ys : flattened registers with inferred load enables
# ============================================================================

# Run from the repository root. The RTL list comes from design.json through
# build/enable_shares/sources.f.

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Macro and kit cell models are read as black boxes, so their instances stay
read_verilog -sv -lib models/*.sv tb/sim_cells.sv

read_slang --allow-use-before-declare --top truckee -f build/enable_shares/sources.f
hierarchy -top truckee

# Register names, taken while each register still drives its own variable
setattr -set flop_output 1 t:$dff %co:+[Q] t:$dff %d

# Keep every register, as synthesis does. Otherwise opt_merge folds the
# identical registers of the four links into one.
setattr -set keep 1 t:$dff

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
proc
flatten
opt

# Arrays become words of flops. Read registers stay outside the memories,
# so that they keep their RTL names.
memory -nomap -nordff
memory_map
opt

# Load enables and synchronous resets
opt_dff
opt_clean

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
tee -o build/enable_shares/yosys_stat.txt stat
write_json build/enable_shares/design.json
write_verilog -norename -noattr build/enable_shares/netlist.v

# ============================================================================
# rap_group.toml : sign-off of the beam-group partition
# ============================================================================

include  = "signoff/rap_group.limits.toml"
design   = "designs/rap_group.json"
patience = 4

[files]
synth = "build/rap_group/synth.v"
def   = "build/rap_group/6_final.def"
gds   = "build/rap_group/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rap_group/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rap_group/shift.sdc"]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port budgets, derived from the routed top
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name     = ["bc_*", "cfg_*"]
input_ns = [-0.1, 1.2]

[[timing.port]]
name     = ["pw_ready"]
input_ns = [0.0, 2.8]

[[timing.port]]
name      = ["pw_data"]
output_ns = [0.0, 1.6]
load_ff   = 100.0

[[timing.port]]
name      = ["pw_valid"]
output_ns = [0.0, 5.2]
load_ff   = 150.0

[[timing.port]]
name    = ["scan_out"]
load_ff = 180.0

[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [-0.1, 1.5]

[[timing.port]]
name     = ["rst_n"]
modes    = ["shift"]
input_ns = [0.0, 14.6]

[[timing.port]]
name     = ["scan_in"]
modes    = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 5.3]

[[timing.port]]
name     = ["scan_in"]
modes    = ["shift"]
input_ns = [0.0, 13.3]

[[timing.port]]
name      = ["scan_out"]
modes     = ["shift"]
output_ns = [0.0, 13.3]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# Release 1.1 drew 17.86 mW on this workload. Clock gates on the register
# groups that hold for most cycles save at most about 1.9 mW with a stopped
# flop at nothing, and 1.2 to 1.5 mW with the residual of a gated flop; the
# leaf clock buffers behind the gates, the data held behind them and a tree
# and repair set again for power give a few tenths more.
[[goal]]
figure = "power_mw"
max    = 16.3

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "the configuration bus is one 32-bit register word; no setting or weight uses bits 31 to 24"

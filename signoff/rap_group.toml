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
# Speed grade
# ----------------------------------------------------------------------------

# Release 2.0's grade: 125 MHz in functional mode, tighter than the
# specification's longest period of 8.51 ns, which a layout that meets it
# also meets. The bench runs at the SDC's period.
[[timing.clock]]
name      = "clk"
modes     = ["func"]
period_ns = 8.0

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

# Power at a fixed workload grows with the clock, so the goal is held as
# energy a cycle, power_mw * period_ns, which holds at any period. Release
# 1.2's goal was 16.3 mW at 8.51 ns, 138.7 pJ, set from release 1.1's
# 17.86 mW less what the clock gates on the register groups that hold for
# most cycles save. The grade may spend 3% more on its pipeline registers
# and faster cells: 142.9 pJ, 17.86 mW at 8.000 ns.
[[goal]]
figure = "energy_pj"
value  = "power_mw * period_ns"
max    = 142.9

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "the configuration bus is one 32-bit register word; no setting or weight uses bits 31 to 24"

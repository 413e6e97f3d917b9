# ============================================================================
# rap_top.toml : sign-off of the top level with four partitions
# ============================================================================

include  = "signoff/rap_top.limits.toml"
design   = "designs/rap_top.json"
patience = 3

[files]
synth = "build/rap_top/synth.v"
def   = "build/rap_top/6_final.def"
gds   = "build/rap_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rap_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rap_top/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "rap_group"
lef  = "build/rap_group/rap_group.lef"
gds  = "build/rap_group/rap_group.gds"
lib  = { slow = "build/rap_group/rap_group_slow.lib", typical = "build/rap_group/rap_group_typ.lib", fast = "build/rap_group/rap_group_fast.lib" }

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The register port and rst_n in functional mode
[timing]
max_delay_ns = 5.0

# Scan ports carry nothing in functional mode and get a nominal budget.
[[timing.port]]
name     = ["scan_in"]
modes    = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 2.0]

# Shift keeps the functional budgets and adds the tester's.
[[timing.port]]
name      = ["sample_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name      = ["map_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name     = ["rst_n", "scan_in"]
modes    = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = ["scan_out"]
modes     = ["shift"]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test mode takes every reset from the rst_n pin, which the tester drives on the shift clock"

[[crossing]]
scheme = "synchroniser"
from   = ["reg_req"]
reason = "the host's request is asynchronous and passes rap_sync"

[[crossing]]
scheme = "qualified"
from   = ["reg_addr", "reg_wdata", "reg_write"]
reason = "held stable by the host from before reg_req rises until reg_ack, and captured only on the synchronized request"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through rap_reset_sync"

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

# The chip's grid lands on both ends of every full-width TopMetal2 strap of
# VDD and VSS, so each strap end is a feed point. The floorplan writes the
# list (feed_points.toml in the level's build folder); the sources lists
# below are generated from it by scripts/feed_points.py, and make
# check-feed-points fails when they differ.
[power]
workload = "test=workload"
sources.VDD = [
  ["TopMetal2", 1384.30, 1890.00],
  ["TopMetal2", 1753.25, 1890.00],
  ["TopMetal2", 5.48, 1870.61],
  ["TopMetal2", 3159.64, 1870.61],
  ["TopMetal2", 5.48, 1800.61],
  ["TopMetal2", 3159.64, 1800.61],
  ["TopMetal2", 5.48, 1730.61],
  ["TopMetal2", 3159.64, 1730.61],
  ["TopMetal2", 5.48, 1660.61],
  ["TopMetal2", 3159.64, 1660.61],
  ["TopMetal2", 5.48, 1590.61],
  ["TopMetal2", 3159.64, 1590.61],
  ["TopMetal2", 5.48, 1520.61],
  ["TopMetal2", 3159.64, 1520.61],
  ["TopMetal2", 5.48, 1450.61],
  ["TopMetal2", 3159.64, 1450.61],
  ["TopMetal2", 5.48, 1380.61],
  ["TopMetal2", 3159.64, 1380.61],
  ["TopMetal2", 5.48, 1310.61],
  ["TopMetal2", 3159.64, 1310.61],
  ["TopMetal2", 5.48, 1240.61],
  ["TopMetal2", 3159.64, 1240.61],
  ["TopMetal2", 5.48, 1170.61],
  ["TopMetal2", 3159.64, 1170.61],
  ["TopMetal2", 5.48, 1100.61],
  ["TopMetal2", 3159.64, 1100.61],
  ["TopMetal2", 5.48, 1030.61],
  ["TopMetal2", 3159.64, 1030.61],
  ["TopMetal2", 5.48, 960.61],
  ["TopMetal2", 3159.64, 960.61],
  ["TopMetal2", 5.48, 890.61],
  ["TopMetal2", 3159.64, 890.61],
  ["TopMetal2", 5.48, 820.61],
  ["TopMetal2", 3159.64, 820.61],
  ["TopMetal2", 5.48, 750.61],
  ["TopMetal2", 3159.64, 750.61],
  ["TopMetal2", 5.48, 680.61],
  ["TopMetal2", 3159.64, 680.61],
  ["TopMetal2", 5.48, 610.61],
  ["TopMetal2", 3159.64, 610.61],
  ["TopMetal2", 5.48, 540.61],
  ["TopMetal2", 3159.64, 540.61],
  ["TopMetal2", 5.48, 470.61],
  ["TopMetal2", 3159.64, 470.61],
  ["TopMetal2", 5.48, 400.61],
  ["TopMetal2", 3159.64, 400.61],
  ["TopMetal2", 5.48, 330.61],
  ["TopMetal2", 3159.64, 330.61],
  ["TopMetal2", 5.48, 260.61],
  ["TopMetal2", 3159.64, 260.61],
  ["TopMetal2", 5.48, 190.61],
  ["TopMetal2", 3159.64, 190.61],
  ["TopMetal2", 5.48, 120.61],
  ["TopMetal2", 3159.64, 120.61],
  ["TopMetal2", 5.48, 50.61],
  ["TopMetal2", 3159.64, 50.61],
]
sources.VSS = [
  ["TopMetal2", 5.48, 1905.61],
  ["TopMetal2", 3159.64, 1905.61],
  ["TopMetal2", 5.48, 1835.61],
  ["TopMetal2", 3159.64, 1835.61],
  ["TopMetal2", 5.48, 1765.61],
  ["TopMetal2", 3159.64, 1765.61],
  ["TopMetal2", 5.48, 1695.61],
  ["TopMetal2", 3159.64, 1695.61],
  ["TopMetal2", 5.48, 1625.61],
  ["TopMetal2", 3159.64, 1625.61],
  ["TopMetal2", 5.48, 1555.61],
  ["TopMetal2", 3159.64, 1555.61],
  ["TopMetal2", 5.48, 1485.61],
  ["TopMetal2", 3159.64, 1485.61],
  ["TopMetal2", 5.48, 1415.61],
  ["TopMetal2", 3159.64, 1415.61],
  ["TopMetal2", 5.48, 1345.61],
  ["TopMetal2", 3159.64, 1345.61],
  ["TopMetal2", 5.48, 1275.61],
  ["TopMetal2", 3159.64, 1275.61],
  ["TopMetal2", 5.48, 1205.61],
  ["TopMetal2", 3159.64, 1205.61],
  ["TopMetal2", 5.48, 1135.61],
  ["TopMetal2", 3159.64, 1135.61],
  ["TopMetal2", 5.48, 1065.61],
  ["TopMetal2", 3159.64, 1065.61],
  ["TopMetal2", 5.48, 995.61],
  ["TopMetal2", 3159.64, 995.61],
  ["TopMetal2", 5.48, 925.61],
  ["TopMetal2", 3159.64, 925.61],
  ["TopMetal2", 5.48, 855.61],
  ["TopMetal2", 3159.64, 855.61],
  ["TopMetal2", 5.48, 785.61],
  ["TopMetal2", 3159.64, 785.61],
  ["TopMetal2", 5.48, 715.61],
  ["TopMetal2", 3159.64, 715.61],
  ["TopMetal2", 5.48, 645.61],
  ["TopMetal2", 3159.64, 645.61],
  ["TopMetal2", 5.48, 575.61],
  ["TopMetal2", 3159.64, 575.61],
  ["TopMetal2", 5.48, 505.61],
  ["TopMetal2", 3159.64, 505.61],
  ["TopMetal2", 5.48, 435.61],
  ["TopMetal2", 3159.64, 435.61],
  ["TopMetal2", 5.48, 365.61],
  ["TopMetal2", 3159.64, 365.61],
  ["TopMetal2", 5.48, 295.61],
  ["TopMetal2", 3159.64, 295.61],
  ["TopMetal2", 5.48, 225.61],
  ["TopMetal2", 3159.64, 225.61],
  ["TopMetal2", 5.48, 155.61],
  ["TopMetal2", 3159.64, 155.61],
  ["TopMetal2", 5.48, 85.61],
  ["TopMetal2", 3159.64, 85.61],
  ["TopMetal2", 5.48, 15.61],
  ["TopMetal2", 3159.64, 15.61],
]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port carries 32-bit words, but no register or weight holds more than 24 bits, and bits 31 to 24 of a write are ignored"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each review finding fixed in the RTL, undone in a copy of the project,
# must fail the bench.

[[fault]]
patch = "tests/faults/dropped_request_acts.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/swap_during_store.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/marker_not_leading.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/live_floor_window.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/swap_window_open.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/withdrawn_write_acked.patch"
fails = "bench"

# Two faults at the datapath's limits, which only +test=limits reaches: a
# frequency step of more than 128 dwells, and power sums above 2^31.
[[fault]]
patch = "tests/faults/long_step_cut_short.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sum_bit31_lost.patch"
fails = "bench"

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
  ["TopMetal2", 1384.30, 1886.00],
  ["TopMetal2", 1753.25, 1886.00],
  ["TopMetal2", 5.48, 1866.83],
  ["TopMetal2", 3159.64, 1866.83],
  ["TopMetal2", 5.48, 1796.83],
  ["TopMetal2", 3159.64, 1796.83],
  ["TopMetal2", 5.48, 1726.83],
  ["TopMetal2", 3159.64, 1726.83],
  ["TopMetal2", 5.48, 1656.83],
  ["TopMetal2", 3159.64, 1656.83],
  ["TopMetal2", 5.48, 1586.83],
  ["TopMetal2", 3159.64, 1586.83],
  ["TopMetal2", 5.48, 1516.83],
  ["TopMetal2", 3159.64, 1516.83],
  ["TopMetal2", 5.48, 1446.83],
  ["TopMetal2", 3159.64, 1446.83],
  ["TopMetal2", 5.48, 1376.83],
  ["TopMetal2", 3159.64, 1376.83],
  ["TopMetal2", 5.48, 1306.83],
  ["TopMetal2", 3159.64, 1306.83],
  ["TopMetal2", 5.48, 1236.83],
  ["TopMetal2", 3159.64, 1236.83],
  ["TopMetal2", 5.48, 1166.83],
  ["TopMetal2", 3159.64, 1166.83],
  ["TopMetal2", 5.48, 1096.83],
  ["TopMetal2", 3159.64, 1096.83],
  ["TopMetal2", 5.48, 1026.83],
  ["TopMetal2", 3159.64, 1026.83],
  ["TopMetal2", 5.48, 956.83],
  ["TopMetal2", 3159.64, 956.83],
  ["TopMetal2", 5.48, 886.83],
  ["TopMetal2", 3159.64, 886.83],
  ["TopMetal2", 5.48, 816.83],
  ["TopMetal2", 3159.64, 816.83],
  ["TopMetal2", 5.48, 746.83],
  ["TopMetal2", 3159.64, 746.83],
  ["TopMetal2", 5.48, 676.83],
  ["TopMetal2", 3159.64, 676.83],
  ["TopMetal2", 5.48, 606.83],
  ["TopMetal2", 3159.64, 606.83],
  ["TopMetal2", 5.48, 536.83],
  ["TopMetal2", 3159.64, 536.83],
  ["TopMetal2", 5.48, 466.83],
  ["TopMetal2", 3159.64, 466.83],
  ["TopMetal2", 5.48, 396.83],
  ["TopMetal2", 3159.64, 396.83],
  ["TopMetal2", 5.48, 326.83],
  ["TopMetal2", 3159.64, 326.83],
  ["TopMetal2", 5.48, 256.83],
  ["TopMetal2", 3159.64, 256.83],
  ["TopMetal2", 5.48, 186.83],
  ["TopMetal2", 3159.64, 186.83],
  ["TopMetal2", 5.48, 116.83],
  ["TopMetal2", 3159.64, 116.83],
  ["TopMetal2", 5.48, 46.83],
  ["TopMetal2", 3159.64, 46.83],
]
sources.VSS = [
  ["TopMetal2", 5.48, 1901.83],
  ["TopMetal2", 3159.64, 1901.83],
  ["TopMetal2", 5.48, 1831.83],
  ["TopMetal2", 3159.64, 1831.83],
  ["TopMetal2", 5.48, 1761.83],
  ["TopMetal2", 3159.64, 1761.83],
  ["TopMetal2", 5.48, 1691.83],
  ["TopMetal2", 3159.64, 1691.83],
  ["TopMetal2", 5.48, 1621.83],
  ["TopMetal2", 3159.64, 1621.83],
  ["TopMetal2", 5.48, 1551.83],
  ["TopMetal2", 3159.64, 1551.83],
  ["TopMetal2", 5.48, 1481.83],
  ["TopMetal2", 3159.64, 1481.83],
  ["TopMetal2", 5.48, 1411.83],
  ["TopMetal2", 3159.64, 1411.83],
  ["TopMetal2", 5.48, 1341.83],
  ["TopMetal2", 3159.64, 1341.83],
  ["TopMetal2", 5.48, 1271.83],
  ["TopMetal2", 3159.64, 1271.83],
  ["TopMetal2", 5.48, 1201.83],
  ["TopMetal2", 3159.64, 1201.83],
  ["TopMetal2", 5.48, 1131.83],
  ["TopMetal2", 3159.64, 1131.83],
  ["TopMetal2", 5.48, 1061.83],
  ["TopMetal2", 3159.64, 1061.83],
  ["TopMetal2", 5.48, 991.83],
  ["TopMetal2", 3159.64, 991.83],
  ["TopMetal2", 5.48, 921.83],
  ["TopMetal2", 3159.64, 921.83],
  ["TopMetal2", 5.48, 851.83],
  ["TopMetal2", 3159.64, 851.83],
  ["TopMetal2", 5.48, 781.83],
  ["TopMetal2", 3159.64, 781.83],
  ["TopMetal2", 5.48, 711.83],
  ["TopMetal2", 3159.64, 711.83],
  ["TopMetal2", 5.48, 641.83],
  ["TopMetal2", 3159.64, 641.83],
  ["TopMetal2", 5.48, 571.83],
  ["TopMetal2", 3159.64, 571.83],
  ["TopMetal2", 5.48, 501.83],
  ["TopMetal2", 3159.64, 501.83],
  ["TopMetal2", 5.48, 431.83],
  ["TopMetal2", 3159.64, 431.83],
  ["TopMetal2", 5.48, 361.83],
  ["TopMetal2", 3159.64, 361.83],
  ["TopMetal2", 5.48, 291.83],
  ["TopMetal2", 3159.64, 291.83],
  ["TopMetal2", 5.48, 221.83],
  ["TopMetal2", 3159.64, 221.83],
  ["TopMetal2", 5.48, 151.83],
  ["TopMetal2", 3159.64, 151.83],
  ["TopMetal2", 5.48, 81.83],
  ["TopMetal2", 3159.64, 81.83],
  ["TopMetal2", 5.48, 11.83],
  ["TopMetal2", 3159.64, 11.83],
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

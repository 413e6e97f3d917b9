# ============================================================================
# rap_top_eco.toml : sign-off of the top after the BLANK change
# ============================================================================

include  = "signoff/rap_top.limits.toml"
design   = "eco/rap_top.json"
patience = 3

[files]
synth = "build/rap_top_eco/synth.v"
def   = "build/rap_top_eco/6_final.def"
gds   = "build/rap_top_eco/final.gds"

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
# Frozen layout
# ----------------------------------------------------------------------------

# The change is made on the routed top of the release. The outline, the
# pins and their order stay, and so does every placed cell, the partitions
# included. The exceptions are the gates that the change leaves without a
# load, which the stage removes. The clock tree keeps its cells and places
# and only gains the new flops as sinks. The new flops also join the top's
# own scan chains (bits 16 to 19), which no frozen kind compares.
[frozen]
start  = "build/rap_top/6_final.def"
keep   = ["outline", "pins", "pin_order", "placement", "clock_tree"]
reason = "removed cells are the gates of the old edge-search cones left without a load; the clock tree's new sinks are the BLANK flops"
except = [
  "u_registers.blank_q*",
  "u_registers.blank_set_q*",
  "u_edge_detector.blank_q*",
  # cells removed by the stage, written from its eco_removed.txt
  "_08104_", "_08614_", "_08615_", "_08677_", "_08678_", "_08699_",
  "_08703_", "_08710_", "_08711_", "_08724_", "_08725_", "_08735_",
  "_08736_", "_08748_", "_08752_", "_08753_", "_08756_", "_08757_",
  "_08758_", "_08759_", "_08760_", "_08761_", "_08762_", "_08763_",
  "_08813_", "_08814_", "_08824_", "_08825_", "_08826_", "_08827_",
  "_08828_", "_08829_", "_08832_", "_08834_", "_08844_", "_08845_",
  "_08846_", "_08847_", "_08850_", "_08851_", "_08852_", "_08853_",
  "_08864_", "_08865_", "_08870_", "_08871_", "_08872_", "_08873_",
  "_08875_", "_08876_", "_08881_", "_08882_", "_08901_", "_08902_",
  "_08919_", "_08920_", "_08922_", "_08923_", "_08941_", "_08943_",
  "_08944_", "_08945_", "_08947_", "_08948_", "_08955_", "_08956_",
  "_08961_", "_08962_", "_08966_", "_08967_", "_08970_", "_08971_",
  "_08972_", "_08973_", "_08976_", "_08977_", "_08980_", "_08981_",
  "_08985_", "_08986_", "_08987_", "_08988_", "_08989_", "_08990_",
  "_08993_", "_08994_", "_08995_", "_08996_", "_08997_", "_08998_",
  "_08999_", "_09006_", "_09007_", "_09010_", "_09011_", "_09012_",
  "_09013_", "_09014_", "_09015_", "_09018_", "_09019_", "_09022_",
  "_09023_", "_09024_", "_09025_", "_09028_", "_09029_", "_09030_",
  "_09031_", "_09032_", "_09033_", "_09034_", "_09035_", "_09036_",
  "_09037_", "_09040_", "_09041_", "_09047_", "_09048_", "_11038_",
  "_11040_", "_11041_", "_11042_", "_11044_", "_11046_", "_11050_",
  "_11058_", "_11059_", "_11060_", "_11062_", "_11063_", "_11064_",
  "_11065_", "_11066_", "_11069_", "_11072_", "_11077_", "_11081_",
  "_11085_", "_11087_", "_11088_", "_11094_", "_11095_", "_11096_",
  "_11097_", "_11099_", "_11100_", "_11101_", "_11102_", "_11103_",
  "_11104_", "_11105_", "_11106_", "_11107_", "_13102_", "_13105_",
  "_13108_", "_13113_", "_13118_", "_13123_", "_13126_", "fanout3476",
  "rebuffer1640", "rebuffer1642", "rebuffer1643", "rebuffer1645", "rebuffer1646", "rebuffer1647",
  "rebuffer1648", "rebuffer1650", "rebuffer1656", "rebuffer1657", "rebuffer1658", "rebuffer1659",
  "rebuffer3628", "rebuffer4405", "rebuffer4406", "rebuffer4407", "rebuffer4408", "rebuffer4409",
  "rebuffer4410", "rebuffer4530", "remap3730",
  # end of cells removed by the stage
]

# ----------------------------------------------------------------------------
# Goals of the change
# ----------------------------------------------------------------------------

# Estimated from the RTL change before the stage first ran on it. The change
# adds 32 flops (BLANK, its two dwell copies and the edge search's own copy)
# and about 100 gates for their loads, the comparison and the read
# multiplexer. Synthesis restructures the edge search, so the next-state
# cones of its 16 found flags and 128 edge bits come over whole, about 400
# gates, and repair adds about 50 buffers: about 580 cells, with 700 allowed.
# Every other cell is locked while the new ones are legalized, so none
# moves. About 400 old gates fall dead. Each added or removed cell brings
# about one net of its own besides those it shares: about 1,100 nets, with
# 1,400 allowed.
[[goal]]
figure = "cells_added"
max    = 700

[[goal]]
figure = "cells_removed"
max    = 500

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1400

# The released top draws its own 9.12 mW besides its four partitions, which
# are each held to 16.3 mW by their own goal. A top rebuilt on the new
# partition views is allowed 0.3 mW more for its repair: 4 x 16.3 + 9.12 +
# 0.3 = 74.6 mW, against 80.56 mW in release 1.1.
[[goal]]
figure = "power_mw"
max    = 74.6

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# The two faults of the change, planted in the patched copy: BLANK taken
# from the next dwell at the end of a dump, and an edge accepted one gate
# below BLANK.
[[fault]]
patch = "tests/faults/eco_blank_next_dwell.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_blank_off_by_one.patch"
fails = "bench"

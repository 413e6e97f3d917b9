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
  "_06687_", "_06688_", "_08705_", "_08706_", "_08764_", "_08765_",
  "_08766_", "_08772_", "_08781_", "_08784_", "_08792_", "_08793_",
  "_08795_", "_08796_", "_08799_", "_08800_", "_08806_", "_08807_",
  "_08860_", "_08862_", "_08877_", "_08878_", "_08881_", "_08882_",
  "_08887_", "_08888_", "_08894_", "_08895_", "_08904_", "_08905_",
  "_08908_", "_08909_", "_08913_", "_08914_", "_08923_", "_08925_",
  "_08927_", "_08928_", "_08933_", "_08934_", "_08943_", "_08944_",
  "_08947_", "_08948_", "_08963_", "_08964_", "_08981_", "_08982_",
  "_08994_", "_08995_", "_09002_", "_09003_", "_09014_", "_09018_",
  "_09019_", "_09020_", "_09023_", "_09024_", "_09025_", "_09026_",
  "_09033_", "_09034_", "_09049_", "_09050_", "_09053_", "_09054_",
  "_09073_", "_09074_", "_09078_", "_09079_", "_09080_", "_09081_",
  "_09082_", "_09083_", "_09092_", "_09093_", "_09099_", "_09100_",
  "_09101_", "_09102_", "_09103_", "_09104_", "_09107_", "_09108_",
  "_09111_", "_09112_", "_09114_", "_09115_", "_09118_", "_09119_",
  "_09120_", "_09121_", "_09122_", "_09123_", "_09124_", "_09125_",
  "_09128_", "_09129_", "_09132_", "_09133_", "_09134_", "_09135_",
  "_09138_", "_09139_", "_09140_", "_09141_", "_10810_", "_11107_",
  "_11108_", "_11110_", "_11111_", "_11112_", "_11113_", "_11115_",
  "_11117_", "_11121_", "_11125_", "_11126_", "_11127_", "_11129_",
  "_11130_", "_11131_", "_11132_", "_11133_", "_11136_", "_11142_",
  "_11151_", "_11152_", "_11153_", "_11154_", "_11155_", "_11158_",
  "_11161_", "_11162_", "_11163_", "_11168_", "_11169_", "_11170_",
  "_11171_", "_11173_", "_11174_", "_11175_", "_11176_", "_11178_",
  "_11179_", "_11180_", "_11181_", "_13107_", "_13112_", "_13119_",
  "_13120_", "_13123_", "_13124_", "_13125_", "_13128_", "_13131_",
  "_13132_", "_13137_", "_13138_", "rebuffer1596", "rebuffer1598", "rebuffer1599",
  "rebuffer1602", "rebuffer1603", "rebuffer1604", "rebuffer1607", "rebuffer1608", "rebuffer1610",
  "rebuffer1611", "rebuffer1612", "rebuffer1613", "rebuffer1614", "rebuffer1615", "rebuffer1616",
  "rebuffer4248", "rebuffer4252", "rebuffer4443", "rebuffer4444", "remap3642",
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

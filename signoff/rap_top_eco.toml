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
  ["TopMetal2", 5.48, 1874.39],
  ["TopMetal2", 3159.64, 1874.39],
  ["TopMetal2", 5.48, 1804.39],
  ["TopMetal2", 3159.64, 1804.39],
  ["TopMetal2", 5.48, 1734.39],
  ["TopMetal2", 3159.64, 1734.39],
  ["TopMetal2", 5.48, 1664.39],
  ["TopMetal2", 3159.64, 1664.39],
  ["TopMetal2", 5.48, 1594.39],
  ["TopMetal2", 3159.64, 1594.39],
  ["TopMetal2", 5.48, 1524.39],
  ["TopMetal2", 3159.64, 1524.39],
  ["TopMetal2", 5.48, 1454.39],
  ["TopMetal2", 3159.64, 1454.39],
  ["TopMetal2", 5.48, 1384.39],
  ["TopMetal2", 3159.64, 1384.39],
  ["TopMetal2", 5.48, 1314.39],
  ["TopMetal2", 3159.64, 1314.39],
  ["TopMetal2", 5.48, 1244.39],
  ["TopMetal2", 3159.64, 1244.39],
  ["TopMetal2", 5.48, 1174.39],
  ["TopMetal2", 3159.64, 1174.39],
  ["TopMetal2", 5.48, 1104.39],
  ["TopMetal2", 3159.64, 1104.39],
  ["TopMetal2", 5.48, 1034.39],
  ["TopMetal2", 3159.64, 1034.39],
  ["TopMetal2", 5.48, 964.39],
  ["TopMetal2", 3159.64, 964.39],
  ["TopMetal2", 5.48, 894.39],
  ["TopMetal2", 3159.64, 894.39],
  ["TopMetal2", 5.48, 824.39],
  ["TopMetal2", 3159.64, 824.39],
  ["TopMetal2", 5.48, 754.39],
  ["TopMetal2", 3159.64, 754.39],
  ["TopMetal2", 5.48, 684.39],
  ["TopMetal2", 3159.64, 684.39],
  ["TopMetal2", 5.48, 614.39],
  ["TopMetal2", 3159.64, 614.39],
  ["TopMetal2", 5.48, 544.39],
  ["TopMetal2", 3159.64, 544.39],
  ["TopMetal2", 5.48, 474.39],
  ["TopMetal2", 3159.64, 474.39],
  ["TopMetal2", 5.48, 404.39],
  ["TopMetal2", 3159.64, 404.39],
  ["TopMetal2", 5.48, 334.39],
  ["TopMetal2", 3159.64, 334.39],
  ["TopMetal2", 5.48, 264.39],
  ["TopMetal2", 3159.64, 264.39],
  ["TopMetal2", 5.48, 194.39],
  ["TopMetal2", 3159.64, 194.39],
  ["TopMetal2", 5.48, 124.39],
  ["TopMetal2", 3159.64, 124.39],
  ["TopMetal2", 5.48, 54.39],
  ["TopMetal2", 3159.64, 54.39],
]
sources.VSS = [
  ["TopMetal2", 5.48, 1909.39],
  ["TopMetal2", 3159.64, 1909.39],
  ["TopMetal2", 5.48, 1839.39],
  ["TopMetal2", 3159.64, 1839.39],
  ["TopMetal2", 5.48, 1769.39],
  ["TopMetal2", 3159.64, 1769.39],
  ["TopMetal2", 5.48, 1699.39],
  ["TopMetal2", 3159.64, 1699.39],
  ["TopMetal2", 5.48, 1629.39],
  ["TopMetal2", 3159.64, 1629.39],
  ["TopMetal2", 5.48, 1559.39],
  ["TopMetal2", 3159.64, 1559.39],
  ["TopMetal2", 5.48, 1489.39],
  ["TopMetal2", 3159.64, 1489.39],
  ["TopMetal2", 5.48, 1419.39],
  ["TopMetal2", 3159.64, 1419.39],
  ["TopMetal2", 5.48, 1349.39],
  ["TopMetal2", 3159.64, 1349.39],
  ["TopMetal2", 5.48, 1279.39],
  ["TopMetal2", 3159.64, 1279.39],
  ["TopMetal2", 5.48, 1209.39],
  ["TopMetal2", 3159.64, 1209.39],
  ["TopMetal2", 5.48, 1139.39],
  ["TopMetal2", 3159.64, 1139.39],
  ["TopMetal2", 5.48, 1069.39],
  ["TopMetal2", 3159.64, 1069.39],
  ["TopMetal2", 5.48, 999.39],
  ["TopMetal2", 3159.64, 999.39],
  ["TopMetal2", 5.48, 929.39],
  ["TopMetal2", 3159.64, 929.39],
  ["TopMetal2", 5.48, 859.39],
  ["TopMetal2", 3159.64, 859.39],
  ["TopMetal2", 5.48, 789.39],
  ["TopMetal2", 3159.64, 789.39],
  ["TopMetal2", 5.48, 719.39],
  ["TopMetal2", 3159.64, 719.39],
  ["TopMetal2", 5.48, 649.39],
  ["TopMetal2", 3159.64, 649.39],
  ["TopMetal2", 5.48, 579.39],
  ["TopMetal2", 3159.64, 579.39],
  ["TopMetal2", 5.48, 509.39],
  ["TopMetal2", 3159.64, 509.39],
  ["TopMetal2", 5.48, 439.39],
  ["TopMetal2", 3159.64, 439.39],
  ["TopMetal2", 5.48, 369.39],
  ["TopMetal2", 3159.64, 369.39],
  ["TopMetal2", 5.48, 299.39],
  ["TopMetal2", 3159.64, 299.39],
  ["TopMetal2", 5.48, 229.39],
  ["TopMetal2", 3159.64, 229.39],
  ["TopMetal2", 5.48, 159.39],
  ["TopMetal2", 3159.64, 159.39],
  ["TopMetal2", 5.48, 89.39],
  ["TopMetal2", 3159.64, 89.39],
  ["TopMetal2", 5.48, 19.39],
  ["TopMetal2", 3159.64, 19.39],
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
  "_07145_", "_07147_", "_07150_", "_07211_", "_07212_", "_07213_",
  "_07610_", "_07611_", "_07612_", "_07672_", "_08786_", "_08787_",
  "_08792_", "_08793_", "_08808_", "_08809_", "_08899_", "_08900_",
  "_08901_", "_08906_", "_08907_", "_08916_", "_08917_", "_08925_",
  "_08926_", "_08934_", "_08936_", "_08937_", "_08938_", "_08943_",
  "_08944_", "_08950_", "_08951_", "_08970_", "_08971_", "_08972_",
  "_08974_", "_08975_", "_08986_", "_08989_", "_08990_", "_08991_",
  "_08995_", "_08996_", "_09001_", "_09002_", "_09005_", "_09006_",
  "_09007_", "_09008_", "_09009_", "_09020_", "_09021_", "_09022_",
  "_09023_", "_09024_", "_09025_", "_09028_", "_09031_", "_09032_",
  "_09044_", "_09045_", "_09054_", "_09055_", "_09058_", "_09059_",
  "_09072_", "_09073_", "_09074_", "_09075_", "_09094_", "_09095_",
  "_09104_", "_09105_", "_09108_", "_09109_", "_09110_", "_09111_",
  "_09121_", "_09122_", "_09123_", "_09124_", "_09125_", "_09140_",
  "_09143_", "_09144_", "_09147_", "_09149_", "_09160_", "_09161_",
  "_09162_", "_09163_", "_09164_", "_09165_", "_09166_", "_09167_",
  "_09173_", "_09174_", "_09175_", "_09176_", "_09179_", "_09180_",
  "_09181_", "_09182_", "_09183_", "_09184_", "_09185_", "_09186_",
  "_09190_", "_09191_", "_09192_", "_09193_", "_09200_", "_09201_",
  "_09202_", "_09203_", "_11137_", "_11139_", "_11140_", "_11141_",
  "_11142_", "_11144_", "_11145_", "_11147_", "_11151_", "_11158_",
  "_11159_", "_11160_", "_11167_", "_11172_", "_11183_", "_11187_",
  "_11188_", "_11189_", "_11190_", "_11195_", "_11196_", "_11197_",
  "_11198_", "_11199_", "_11200_", "_11201_", "_11202_", "_11203_",
  "_11204_", "_11207_", "_13050_", "_13110_", "_13113_", "_13116_",
  "_13117_", "_13126_", "_13127_", "_13130_", "fanout5507", "fanout5538",
  "fanout5539", "fanout5540", "fanout5724", "rebuffer1646", "rebuffer1685", "rebuffer1686",
  "rebuffer1690", "rebuffer1691", "rebuffer1695", "rebuffer1697", "rebuffer1698", "rebuffer1699",
  "rebuffer1701", "rebuffer1703", "rebuffer4515", "rebuffer4516", "rebuffer4517", "rebuffer4526",
  "rebuffer4549", "rebuffer4559", "rebuffer4560", "rebuffer4561", "rebuffer4562", "rebuffer4563",
  "rebuffer4564", "rebuffer4565", "rebuffer4566", "rebuffer4589", "rebuffer4590", "rebuffer4597",
  "rebuffer5175", "rebuffer5241", "rebuffer5242", "remap5096",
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

# The top with its four partitions is held as energy a cycle,
# power_mw * period_ns. Release 1.2's goal was 74.6 mW at 8.51 ns
# (4 x 16.3 + 9.12 + 0.3), 634.8 pJ; the grade may spend 3% more on its
# pipeline registers and faster cells: 653.9 pJ, 81.74 mW at 8.000 ns.
[[goal]]
figure = "energy_pj"
value  = "power_mw * period_ns"
max    = 653.9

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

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
  "_08743_", "_08744_", "_08749_", "_08750_", "_08752_", "_08753_",
  "_08756_", "_08757_", "_08761_", "_08762_", "_08765_", "_08766_",
  "_08774_", "_08775_", "_08783_", "_08784_", "_08798_", "_08799_",
  "_08803_", "_08804_", "_08852_", "_08853_", "_08867_", "_08868_",
  "_08878_", "_08879_", "_08887_", "_08888_", "_08889_", "_08890_",
  "_08891_", "_08892_", "_08957_", "_08958_", "_08967_", "_08968_",
  "_08971_", "_08972_", "_08975_", "_08976_", "_08977_", "_08978_",
  "_09053_", "_09054_", "_09064_", "_09065_", "_09071_", "_09072_",
  "_09073_", "_09074_", "_09084_", "_09085_", "_09086_", "_09087_",
  "_09088_", "_09089_", "_09105_", "_09106_", "_09119_", "_09120_",
  "_09130_", "_09131_", "_09140_", "_09141_", "_09142_", "_09143_",
  "_09144_", "_09145_", "_09146_", "_09147_", "_09150_", "_09151_",
  "_09162_", "_09163_", "_09166_", "_09167_", "_09168_", "_09169_",
  "_09170_", "_09171_", "_09178_", "_09179_", "_09180_", "_09181_",
  "_09182_", "_09183_", "_09190_", "_09191_", "_09204_", "_09205_",
  "_09206_", "_09207_", "_09208_", "_09209_", "_09210_", "_09211_",
  "_09220_", "_09221_", "_09222_", "_09223_", "_09226_", "_09227_",
  "_09228_", "_09229_", "_09230_", "_09231_", "_09250_", "_09251_",
  "_09260_", "_09261_", "_09264_", "_09265_", "_09268_", "_09269_",
  "_11275_", "_11277_", "_11278_", "_11279_", "_11281_", "_11282_",
  "_11284_", "_11288_", "_11294_", "_11295_", "_11296_", "_11306_",
  "_11309_", "_11318_", "_11325_", "_11326_", "_11327_", "_11334_",
  "_11335_", "_11336_", "_11337_", "_11339_", "_11340_", "_11341_",
  "_11342_", "_11346_", "_13434_", "_13437_", "_13444_", "_13449_",
  "_13454_", "_13457_", "fanout5030", "rebuffer1618", "rebuffer1676", "rebuffer1677",
  "rebuffer1679", "rebuffer1680", "rebuffer1681", "rebuffer1682", "rebuffer1684", "rebuffer1685",
  "rebuffer1686", "rebuffer1687", "rebuffer1688", "rebuffer1689", "rebuffer1690", "rebuffer1691",
  "rebuffer1692", "rebuffer1693", "rebuffer1694", "rebuffer1695", "rebuffer1696", "rebuffer1697",
  "rebuffer1698", "rebuffer1699", "rebuffer1700", "rebuffer1701", "rebuffer2405", "rebuffer4490",
  "remap3663",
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

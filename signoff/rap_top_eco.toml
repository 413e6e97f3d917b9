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
# list (feed_points.toml in the level's build folder).
[power]
workload = "test=workload"
sources.VDD = [
  ["TopMetal2", 5.48, 1881.95],
  ["TopMetal2", 3159.64, 1881.95],
  ["TopMetal2", 5.48, 1811.95],
  ["TopMetal2", 3159.64, 1811.95],
  ["TopMetal2", 5.48, 1741.95],
  ["TopMetal2", 3159.64, 1741.95],
  ["TopMetal2", 5.48, 1671.95],
  ["TopMetal2", 3159.64, 1671.95],
  ["TopMetal2", 5.48, 1601.95],
  ["TopMetal2", 3159.64, 1601.95],
  ["TopMetal2", 5.48, 1531.95],
  ["TopMetal2", 3159.64, 1531.95],
  ["TopMetal2", 5.48, 1461.95],
  ["TopMetal2", 3159.64, 1461.95],
  ["TopMetal2", 5.48, 1391.95],
  ["TopMetal2", 3159.64, 1391.95],
  ["TopMetal2", 5.48, 1321.95],
  ["TopMetal2", 3159.64, 1321.95],
  ["TopMetal2", 5.48, 1251.95],
  ["TopMetal2", 3159.64, 1251.95],
  ["TopMetal2", 5.48, 1181.95],
  ["TopMetal2", 3159.64, 1181.95],
  ["TopMetal2", 5.48, 1111.95],
  ["TopMetal2", 3159.64, 1111.95],
  ["TopMetal2", 5.48, 1041.95],
  ["TopMetal2", 3159.64, 1041.95],
  ["TopMetal2", 5.48, 971.95],
  ["TopMetal2", 3159.64, 971.95],
  ["TopMetal2", 5.48, 901.95],
  ["TopMetal2", 3159.64, 901.95],
  ["TopMetal2", 5.48, 831.95],
  ["TopMetal2", 3159.64, 831.95],
  ["TopMetal2", 5.48, 761.95],
  ["TopMetal2", 3159.64, 761.95],
  ["TopMetal2", 5.48, 691.95],
  ["TopMetal2", 3159.64, 691.95],
  ["TopMetal2", 5.48, 621.95],
  ["TopMetal2", 3159.64, 621.95],
  ["TopMetal2", 5.48, 551.95],
  ["TopMetal2", 3159.64, 551.95],
  ["TopMetal2", 5.48, 481.95],
  ["TopMetal2", 3159.64, 481.95],
  ["TopMetal2", 5.48, 411.95],
  ["TopMetal2", 3159.64, 411.95],
  ["TopMetal2", 5.48, 341.95],
  ["TopMetal2", 3159.64, 341.95],
  ["TopMetal2", 5.48, 271.95],
  ["TopMetal2", 3159.64, 271.95],
  ["TopMetal2", 5.48, 201.95],
  ["TopMetal2", 3159.64, 201.95],
  ["TopMetal2", 5.48, 131.95],
  ["TopMetal2", 3159.64, 131.95],
  ["TopMetal2", 5.48, 61.95],
  ["TopMetal2", 3159.64, 61.95],
]
sources.VSS = [
  ["TopMetal2", 5.48, 1916.95],
  ["TopMetal2", 3159.64, 1916.95],
  ["TopMetal2", 5.48, 1846.95],
  ["TopMetal2", 3159.64, 1846.95],
  ["TopMetal2", 5.48, 1776.95],
  ["TopMetal2", 3159.64, 1776.95],
  ["TopMetal2", 5.48, 1706.95],
  ["TopMetal2", 3159.64, 1706.95],
  ["TopMetal2", 5.48, 1636.95],
  ["TopMetal2", 3159.64, 1636.95],
  ["TopMetal2", 5.48, 1566.95],
  ["TopMetal2", 3159.64, 1566.95],
  ["TopMetal2", 5.48, 1496.95],
  ["TopMetal2", 3159.64, 1496.95],
  ["TopMetal2", 5.48, 1426.95],
  ["TopMetal2", 3159.64, 1426.95],
  ["TopMetal2", 5.48, 1356.95],
  ["TopMetal2", 3159.64, 1356.95],
  ["TopMetal2", 5.48, 1286.95],
  ["TopMetal2", 3159.64, 1286.95],
  ["TopMetal2", 5.48, 1216.95],
  ["TopMetal2", 3159.64, 1216.95],
  ["TopMetal2", 5.48, 1146.95],
  ["TopMetal2", 3159.64, 1146.95],
  ["TopMetal2", 5.48, 1076.95],
  ["TopMetal2", 3159.64, 1076.95],
  ["TopMetal2", 5.48, 1006.95],
  ["TopMetal2", 3159.64, 1006.95],
  ["TopMetal2", 5.48, 936.95],
  ["TopMetal2", 3159.64, 936.95],
  ["TopMetal2", 5.48, 866.95],
  ["TopMetal2", 3159.64, 866.95],
  ["TopMetal2", 5.48, 796.95],
  ["TopMetal2", 3159.64, 796.95],
  ["TopMetal2", 5.48, 726.95],
  ["TopMetal2", 3159.64, 726.95],
  ["TopMetal2", 5.48, 656.95],
  ["TopMetal2", 3159.64, 656.95],
  ["TopMetal2", 5.48, 586.95],
  ["TopMetal2", 3159.64, 586.95],
  ["TopMetal2", 5.48, 516.95],
  ["TopMetal2", 3159.64, 516.95],
  ["TopMetal2", 5.48, 446.95],
  ["TopMetal2", 3159.64, 446.95],
  ["TopMetal2", 5.48, 376.95],
  ["TopMetal2", 3159.64, 376.95],
  ["TopMetal2", 5.48, 306.95],
  ["TopMetal2", 3159.64, 306.95],
  ["TopMetal2", 5.48, 236.95],
  ["TopMetal2", 3159.64, 236.95],
  ["TopMetal2", 5.48, 166.95],
  ["TopMetal2", 3159.64, 166.95],
  ["TopMetal2", 5.48, 96.95],
  ["TopMetal2", 3159.64, 96.95],
  ["TopMetal2", 5.48, 26.95],
  ["TopMetal2", 3159.64, 26.95],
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
  # gates of the old cones left without a load (eco_removed.txt of the stage)
  "_08342_", "_08345_", "_08741_", "_08742_", "_08745_", "_08746_",
  "_08748_", "_08749_", "_08752_", "_08753_", "_08802_", "_08803_",
  "_08804_", "_08807_", "_08808_", "_08811_", "_08812_", "_08813_",
  "_08818_", "_08819_", "_08820_", "_08821_", "_08866_", "_08867_",
  "_08868_", "_08869_", "_08870_", "_08872_", "_08873_", "_08874_",
  "_08875_", "_08876_", "_08877_", "_08878_", "_08879_", "_08880_",
  "_08881_", "_08882_", "_08883_", "_08884_", "_08885_", "_08886_",
  "_08926_", "_08927_", "_08929_", "_08930_", "_08931_", "_08932_",
  "_08933_", "_08934_", "_08935_", "_08936_", "_08937_", "_08938_",
  "_08939_", "_08940_", "_08941_", "_08942_", "_08943_", "_08944_",
  "_08945_", "_08949_", "_08950_", "_08951_", "_08952_", "_08953_",
  "_08956_", "_08957_", "_08958_", "_08959_", "_08960_", "_08961_",
  "_08962_", "_08963_", "_08964_", "_08965_", "_08966_", "_08967_",
  "_08974_", "_08976_", "_08977_", "_08978_", "_08980_", "_08981_",
  "_08982_", "_08983_", "_08984_", "_08985_", "_08986_", "_08987_",
  "_08988_", "_08989_", "_08990_", "_08991_", "_08992_", "_08993_",
  "_08994_", "_08995_", "_08997_", "_08998_", "_08999_", "_09000_",
  "_09001_", "_09002_", "_09003_", "_09004_", "_09005_", "_09006_",
  "_09007_", "_09008_", "_09009_", "_09010_", "_09011_", "_09012_",
  "_09013_", "_09014_", "_09016_", "_09017_", "_09019_", "_09020_",
  "_09021_", "_09022_", "_09023_", "_09024_", "_09025_", "_09026_",
  "_09027_", "_09028_", "_09029_", "_09030_", "_09031_", "_09032_",
  "_09033_", "_09034_", "_09036_", "_09037_", "_09038_", "_09039_",
  "_09040_", "_09041_", "_09042_", "_09043_", "_09044_", "_09045_",
  "_09046_", "_09047_", "_09048_", "_09049_", "_09051_", "_09052_",
  "_09062_", "_09063_", "_09066_", "_09067_", "_09069_", "_09070_",
  "_09073_", "_09074_", "_09076_", "_09077_", "_09079_", "_09080_",
  "_09082_", "_09083_", "_09085_", "_09086_", "_09088_", "_09089_",
  "_09090_", "_09092_", "_09093_", "_09094_", "_09095_", "_09096_",
  "_09097_", "_09098_", "_09100_", "_09101_", "_09102_", "_09103_",
  "_09104_", "_09105_", "_09106_", "_09107_", "_09108_", "_09109_",
  "_09110_", "_09112_", "_09113_", "_09114_", "_09115_", "_09116_",
  "_09117_", "_09118_", "_09120_", "_09121_", "_09122_", "_09123_",
  "_09124_", "_09125_", "_09126_", "_09127_", "_09128_", "_09129_",
  "_09130_", "_09132_", "_09133_", "_09134_", "_09135_", "_09136_",
  "_09137_", "_09138_", "_09139_", "_09140_", "_09141_", "_09142_",
  "_09143_", "_09144_", "_09145_", "_09146_", "_09147_", "_09148_",
  "_09149_", "_09150_", "_09152_", "_09153_", "_09154_", "_09155_",
  "_09156_", "_09157_", "_09158_", "_09159_", "_09160_", "_09161_",
  "_09162_", "_09163_", "_09164_", "_09165_", "_09166_", "_09167_",
  "_09168_", "_09169_", "_09170_", "_09171_", "_09173_", "_09174_",
  "_09175_", "_09176_", "_09177_", "_09178_", "_09179_", "_09180_",
  "_09181_", "_09182_", "_09183_", "_09184_", "_09185_", "_09186_",
  "_09187_", "_09188_", "_09191_", "_09192_", "_09193_", "_09194_",
  "_09195_", "_09196_", "_09197_", "_09198_", "_09199_", "_09200_",
  "_09201_", "_09202_", "_09203_", "_09204_", "_09205_", "_09206_",
  "_09208_", "_09209_", "_09210_", "_09211_", "_09212_", "_09213_",
  "_09214_", "_09215_", "_09216_", "_09217_", "_09218_", "_09219_",
  "_09220_", "_09221_", "_11199_", "_11200_", "_11201_", "_11202_",
  "_11205_", "_11206_", "_11208_", "_11212_", "_11216_", "_11217_",
  "_11218_", "_11219_", "_11220_", "_11221_", "_11223_", "_11224_",
  "_11225_", "_11226_", "_11227_", "_11228_", "_11229_", "_11231_",
  "_11232_", "_11233_", "_11234_", "_11235_", "_11236_", "_11240_",
  "_11241_", "_11247_", "_11248_", "_11250_", "_11251_", "_11252_",
  "_11253_", "_11254_", "_11258_", "_11259_", "_11260_", "_11261_",
  "_11262_", "_11263_", "_11264_", "_11265_", "_11266_", "_11267_",
  "_11268_", "_11269_", "_11270_", "_11271_", "_11273_", "_13104_",
  "_13105_", "_13106_", "_13107_", "_13108_", "_13109_", "_13110_",
  "_13111_", "_13112_", "_13113_", "_13114_", "_13115_", "_13116_",
  "_13117_", "_13118_", "_13119_", "_13120_", "_13121_", "_13122_",
  "_13123_", "_13124_", "_13125_", "_13126_", "_13127_", "_13128_",
  "_13129_", "_13130_", "_13131_", "_13132_", "_13133_", "_13134_",
  "_13135_", "_13136_", "_13137_", "_13138_", "_13139_", "fanout2507",
  "fanout2653", "fanout3704", "fanout3762", "rebuffer1021", "rebuffer1022", "rebuffer1143",
  "rebuffer1144", "rebuffer1239", "rebuffer1240", "rebuffer1388", "rebuffer1389", "rebuffer1430",
  "rebuffer1431", "rebuffer1432", "rebuffer1433", "rebuffer1489", "rebuffer1490", "rebuffer1590",
  "rebuffer1593", "rebuffer1594", "rebuffer1595", "rebuffer1596", "rebuffer1599", "rebuffer1600",
  "rebuffer1601", "rebuffer1603", "rebuffer1605", "rebuffer1608", "rebuffer1609", "rebuffer1611",
  "rebuffer1612", "rebuffer1613", "rebuffer1614", "rebuffer3474", "rebuffer3475", "rebuffer3476",
  "rebuffer3477", "rebuffer3478", "rebuffer3481", "rebuffer957", "remap2977", "remap2978",
  "remap2979", "remap3518",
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

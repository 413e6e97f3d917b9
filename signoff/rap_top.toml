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

# The top with its four partitions is held as energy a cycle,
# power_mw * period_ns. Release 1.2's goal was 74.6 mW at 8.51 ns
# (4 x 16.3 + 9.12 + 0.3), 634.8 pJ; the grade may spend 3% more on its
# pipeline registers and faster cells: 653.9 pJ, 81.74 mW at 8.000 ns.
[[goal]]
figure = "energy_pj"
value  = "power_mw * period_ns"
max    = 653.9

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

# BLANK compared as the dump parity selects it, so the last gates of a dump
# take the next dwell's value, and an edge accepted one gate below BLANK
[[fault]]
patch = "tests/faults/blank_next_dwell.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/blank_off_by_one.patch"
fails = "bench"

# The three port faults of release 2.0 that the bench sees: STEP taken at
# every dwell, the input held by a weight write, and three cycles a dump step
[[fault]]
patch = "tests/faults/step_taken_every_dwell.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/weight_write_holds_input.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dump_step_three_cycles.patch"
fails = "bench"

# Two faults at the datapath's limits, which only +test=limits reaches: a
# frequency step of more than 128 dwells, and power sums above 2^31.
[[fault]]
patch = "tests/faults/long_step_cut_short.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sum_bit31_lost.patch"
fails = "bench"

# ============================================================================
# rap_top.toml : sign-off of the top level with four partitions
# ============================================================================

include  = "signoff/rap_top.limits.toml"
design   = "designs/rap_top.json"
patience = 3

[files]
synth = "build/rap_top/synth.v"
def   = "build/rap_top/final.def"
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

# The feed points are the chip grid's vias onto the TopMetal2 straps of VDD
# and VSS. They are named here once the top's grid is built, one entry per
# strap end, for example sources.VDD = [["TopMetal2", X, Y], ...].
[power]
workload = "test=workload"

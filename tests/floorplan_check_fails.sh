#!/usr/bin/env bash
# ============================================================================
# floorplan_check_fails.sh : floorplan check refuses bad macros, outlines, cells and islands
# ============================================================================

set -euo pipefail

level=rap_group
def=${1:-build/$level/3_place.def}
netlist=${2:-build/$level/synth.v}
work=build/tests/floorplan
mkdir -p $work

# The same views as the flow, when make does not pass them
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
export TECH_LEF=${TECH_LEF:-$platform/lef/sg13g2_tech.lef}
export CELL_LEFS=${CELL_LEFS:-"$platform/lef/sg13g2_stdcell.lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"}

check() {
  LEVEL=$level DEF=$1 SYNTH_NETLIST=$netlist openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $2 2>&1
}

# The design as placed must show no orientation fault.
check $def $work/placed.log || true
if grep -q "^FAIL  orientation" $work/placed.log; then
  echo "floorplan check: $def already has an orientation fault, see $work/placed.log"
  exit 1
fi

if ! DEF=$def BAD_DEF=$work/rotated.def openroad -no_init -no_splash -exit tests/cases/floorplan_rotated_macro.tcl > $work/rotate.log 2>&1; then
  echo "floorplan check: could not write the flipped copy, see $work/rotate.log"
  exit 1
fi

# The flipped copy must fail, and on that macro.
if check $work/rotated.def $work/rotated.log; then
  echo "floorplan check: passed a flipped turn_ram1, see $work/rotated.log"
  exit 1
fi
if ! grep -q "^FAIL  orientation  u_turn_ram1.u_macro stands in MX" $work/rotated.log; then
  echo "floorplan check: failed without naming the flipped macro, see $work/rotated.log"
  exit 1
fi
echo "floorplan check: refused the flipped turn_ram1 as it should"

# Release 1.2's outline, four rows taller than the cells need at 52%, must
# fail on the start utilization (49.5% there).
if ! DEF=$def BAD_DEF=$work/release_1_2.def openroad -no_init -no_splash -exit tests/cases/floorplan_release_1_2_core.tcl > $work/release_1_2_write.log 2>&1; then
  echo "floorplan check: could not write the taller core, see $work/release_1_2_write.log"
  exit 1
fi
if check $work/release_1_2.def $work/release_1_2.log; then
  echo "floorplan check: passed release 1.2's taller core, see $work/release_1_2.log"
  exit 1
fi
if ! grep -q "^FAIL  utilization  49\.[0-9] % at the start.*the rule is 52.0 %" $work/release_1_2.log; then
  echo "floorplan check: failed without naming a start utilization of 49.x %, see $work/release_1_2.log"
  exit 1
fi
echo "floorplan check: refused release 1.2's taller core as it should"

# Twice the synthesized cells are far over 52% in this outline.
grep -E '^\s*sg13g2_\w+\s+\S+\s*\(' $netlist | sed 's/^/ /' > $work/extra_cells.v
cat $netlist $work/extra_cells.v > $work/doubled.v
if LEVEL=$level DEF=$def SYNTH_NETLIST=$work/doubled.v openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
     > $work/doubled.log 2>&1; then
  echo "floorplan check: passed twice the synthesized cells, see $work/doubled.log"
  exit 1
fi
if ! grep -q "^FAIL  utilization .*the rule is 52.0 %" $work/doubled.log; then
  echo "floorplan check: failed without naming the utilization, see $work/doubled.log"
  exit 1
fi
echo "floorplan check: refused twice the synthesized cells as it should"

# An island short of a cell, and a spare gate input off its tie, must fail
# on both islands.
if ! DEF=$def BAD_DEF=$work/broken_island.def openroad -no_init -no_splash -exit tests/cases/floorplan_broken_island.tcl > $work/broken_island_write.log 2>&1; then
  echo "floorplan check: could not write the broken islands, see $work/broken_island_write.log"
  exit 1
fi
if check $work/broken_island.def $work/broken_island.log; then
  echo "floorplan check: passed a broken spare island, see $work/broken_island.log"
  exit 1
fi
if ! grep -q "^FAIL  spares       island middle3: buf: 0 cells" $work/broken_island.log \
   || ! grep -q "^FAIL  spares       island pin_edge0: spare_pin_edge0_nand1/A is not on the island's tielo" $work/broken_island.log; then
  echo "floorplan check: failed without naming both broken islands, see $work/broken_island.log"
  exit 1
fi
echo "floorplan check: refused the broken spare islands as it should"

#!/usr/bin/env bash
# ============================================================================
# floorplan_check_fails.sh : floorplan check refuses a flipped SRAM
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

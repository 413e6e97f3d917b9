#!/usr/bin/env bash
# ============================================================================
# chain_end_check_fails.sh : scan rules refuse a chain ending on a pin driver
# ============================================================================

set -euo pipefail

level=rap_top
def=build/$level/3_place.def
work=build/tests/chain_end
mkdir -p $work

check() {
  LEVEL=$level DEF=$1 SYNTH_NETLIST=build/$level/synth.v openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $2 2>&1
}

# The placed top must pass the scan rules as it is.
if ! check $def $work/placed.log; then
  echo "chain end check: $def already fails, see $work/placed.log"
  exit 1
fi

if ! DEF=$def BAD_DEF=$work/bad.def CHAINS=build/$level/scan_chains.txt \
     openroad -no_init -no_splash -exit tests/cases/scan_chain_end_partition_pin.tcl > $work/bad_def.log 2>&1; then
  echo "chain end check: could not write the bad copy, see $work/bad_def.log"
  exit 1
fi

# The copy must fail on exactly that chain end.
if check $work/bad.def $work/bad.log; then
  echo "chain end check: passed a chain that ends on a partition pin's driver, see $work/bad.log"
  exit 1
fi
if ! grep -q "^FAIL  scan .* ends on .*, which drives the partition pin u_group0/cfg_data\[0\]" $work/bad.log; then
  echo "chain end check: the copy failed, but not on its chain end, see $work/bad.log"
  exit 1
fi
echo "chain end check: $(grep '^FAIL  scan' $work/bad.log | head -1)"

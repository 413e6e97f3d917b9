#!/usr/bin/env bash
# ============================================================================
# test_refused_in_cone.sh : refused_in_cone.sh on good and bad eqcheck runs
# ============================================================================
#
# Usage: test_refused_in_cone.sh WORK
#
# Writes eqcheck outputs in the form that a run on the released top gives
# and checks that the verdict script takes a difference at either read bit
# of the cone (run 29 reported reg_rdata[1], a later run reg_rdata[0]) and
# refuses a difference outside the cone, an equivalent verdict, a run that
# did not finish and a missing register diagnosis.

set -uo pipefail

work=${1:?usage: test_refused_in_cone.sh WORK}
check=$(dirname "$0")/refused_in_cone.sh
rm -rf "$work" && mkdir -p "$work"
printf '%s\n' 'reg_rdata[0]' 'reg_rdata[1]' 'map_valid' > "$work/cone.txt"

# case NAME STATUS DIFFERING_OUTPUT PARTNER_LINE EXPECT
failures=0
case_run() {
  local name=$1 status=$2 output=$3 partner=$4 expect=$5 dir=$work/$1
  mkdir -p "$dir"
  {
    echo "[info] [eqcheck] Difference was found. Please refer to the log(netlist_func.log) for details."
    [ -n "$output" ] && echo "[info] [eqcheck] Found difference for PO: $output (index 0)"
    [ "$partner" = yes ] && echo "[info] [eqcheck] diagnosis: registers without partner (constant): golden u_registers.single_q\$_DFFE_PP0P_"
    case $status in
      0) echo "[info] [eqcheck] Verdict: EQUIVALENT (exit 0)" ;;
      1) echo "[info] [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)" ;;
      *) echo "[info] [eqcheck] Verdict: UNKNOWN (exit $status)" ;;
    esac
  } > "$dir/netlist_func.out"
  echo "$status" > "$dir/netlist_func.status"
  if "$check" "$dir" netlist_func "$work/cone.txt" u_registers.single_q > "$dir/verdict.txt" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ "$got" = "$expect" ]; then
    echo "  $name: $got as it should ($(tail -1 "$dir/verdict.txt"))"
  else
    echo "  $name: $got, should $expect ($(tail -1 "$dir/verdict.txt"))"
    failures=$((failures + 1))
  fi
}

echo "metal equivalence verdict on planted eqcheck runs:"
case_run read_bit_1        1 'reg_rdata[1]' yes pass
case_run read_bit_0        1 'reg_rdata[0]' yes pass
case_run outside_cone      1 'scan_out[19]' yes fail
case_run equivalent        0 ''             no  fail
case_run no_verdict        2 ''             no  fail
case_run no_difference     1 ''             yes fail
case_run register_matched  1 'reg_rdata[1]' no  fail

if [ $failures -ne 0 ]; then
  echo "metal equivalence verdict: $failures planted runs judged wrongly"
  exit 1
fi
echo "metal equivalence verdict: 7 planted runs judged as they should (2 taken, 5 refused)"

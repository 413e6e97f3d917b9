#!/usr/bin/env bash
# ============================================================================
# refused_in_cone.sh : verdict of eqcheck's run on a design without a change
# ============================================================================
#
# Usage: refused_in_cone.sh JOB_DIR JOB CONE REGISTER
#
# JOB_DIR holds eqcheck's printed output JOB.out and its exit status
# JOB.status. The design lacks the change, so eqcheck must have finished
# with NOT-EQUIVALENT (exit 1), reported at least one differing output,
# each of them a bit in the change's own cone (CONE, one port bit a line,
# written by scripts/change_cone.sh), and found the change's REGISTER in the
# golden netlist without a partner. Which differing output it reports first
# is not fixed from run to run, so any bit of the cone is taken. Exit 0 and
# an eqcheck that does not finish (exit 2, no verdict or a time-out) fail,
# as does a difference outside the cone.

set -uo pipefail

if [ $# -ne 4 ]; then
  echo "usage: refused_in_cone.sh JOB_DIR JOB CONE REGISTER" >&2
  exit 2
fi
dir=$1 job=$2 cone=$3 register=$4
out=$dir/$job.out
status_file=$dir/$job.status
what="metal equivalence, $job"

for file in "$out" "$status_file" "$cone"; do
  [ -s "$file" ] || { echo "$what: $file is missing or empty"; exit 1; }
done
status=$(cat "$status_file")
case $status in
  1) ;;
  0) echo "$what: the design without the change was proved equivalent (exit 0)"; exit 1 ;;
  *) echo "$what: eqcheck did not finish with a verdict (exit $status)"; exit 1 ;;
esac
grep -q 'Verdict: NOT-EQUIVALENT' "$out" \
  || { echo "$what: exit 1 but no NOT-EQUIVALENT verdict in $out"; exit 1; }

differing=$(sed -n 's/.*Found difference for PO: \([^ ]*\).*/\1/p' "$out" | sort -u)
[ -n "$differing" ] || { echo "$what: no differing output reported in $out"; exit 1; }
outside=$(comm -23 <(echo "$differing") <(sort -u "$cone"))
if [ -n "$outside" ]; then
  echo "$what: differs at outputs outside the change's cone: $(echo $outside)"
  exit 1
fi
grep -q "registers without partner (constant): golden $register" "$out" \
  || { echo "$what: $register of the change has a partner or is not named"; exit 1; }
echo "$what: refused at $(echo $differing), within the change's cone of $(wc -l < "$cone") output bits; $register has no partner"

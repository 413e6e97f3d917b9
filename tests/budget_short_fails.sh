#!/usr/bin/env bash
# ============================================================================
# budget_short_fails.sh : budget check refuses a scan_in budget cut to 1 ns
# ============================================================================

set -euo pipefail

work=build/tests/budget_short
rm -rf $work
mkdir -p $work
cp -r constraints $work/constraints

# The partition's function constraints with 1.0 ns for scan_in, less than
# the top's wire from the west edge to an east copy
func=$work/constraints/rap_group/func.sdc
budget_line='^set_input_delay  {\*}\$outside -max 5.3 \$scan_inputs$'
if [ "$(grep -c "$budget_line" $func)" != 1 ]; then
  echo "budget check: $func has no single scan_in budget of 5.3 ns"
  exit 1
fi
sed -i -e "s/$budget_line/set_input_delay  {*}\$outside -max 1.0 \$scan_inputs/" $func
if [ "$(diff constraints/rap_group/func.sdc $func | grep -c '^[<>]')" != 2 ]; then
  echo "budget check: the copy of func.sdc differs in more than the scan_in budget"
  exit 1
fi

# The same measurement on the same layout, with the copy of the constraints
if ${MAKE:-make} --no-print-directory budgets BUDGETS=$work/out BUDGET_CONSTRAINTS=$work/constraints \
    > $work/make.log 2>&1; then
  echo "budget check: passed with 1.0 ns for scan_in, see $work/make.log"
  exit 1
fi

# It must fail on the top's side of scan_in in function, at the slow corner.
if ! grep -q "^budgets: FAIL budget, top side: scan_in func slow " $work/make.log; then
  echo "budget check: failed without naming the scan_in budget, see $work/make.log"
  exit 1
fi
grep "^budgets: FAIL budget, top side: scan_in func slow " $work/make.log
echo "budget check: refused a 1.0 ns scan_in budget as it should"

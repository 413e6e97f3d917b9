#!/usr/bin/env bash
# ============================================================================
# budgets_check_fails.sh : load check refuses a light pw_valid load
# ============================================================================

set -euo pipefail

work=build/tests/budgets
rm -rf $work
mkdir -p $work
cp -r constraints $work/constraints

# The partition's constraints with 0.005 pF on pw_valid, far below any top
ports=$work/constraints/rap_group/ports.sdc
load_line='^set_load [0-9.]* \[get_ports pw_valid\]$'
if [ "$(grep -c "$load_line" $ports)" != 1 ]; then
  echo "budgets check: $ports has no single set_load line for pw_valid"
  exit 1
fi
sed -i -e "s/$load_line/set_load 0.005 [get_ports pw_valid]/" $ports
if [ "$(diff constraints/rap_group/ports.sdc $ports | grep -c '^[<>]')" != 2 ]; then
  echo "budgets check: the copy of ports.sdc differs in more than the pw_valid load"
  exit 1
fi

# The same measurement on the same layout, with the copy of the constraints
if ${MAKE:-make} --no-print-directory budgets BUDGETS=$work/out BUDGET_CONSTRAINTS=$work/constraints \
    > $work/make.log 2>&1; then
  echo "budgets check: passed with 0.005 pF on pw_valid, see $work/make.log"
  exit 1
fi

# It must fail on the load of pw_valid, held to the copy's 0.005 pF.
if ! grep -q "^budgets: FAIL load pw_valid: [0-9]* of 4 pins over .* against 0.0050 pF" $work/make.log; then
  echo "budgets check: failed without naming the pw_valid load, see $work/make.log"
  exit 1
fi
grep "^budgets: FAIL load pw_valid" $work/make.log
echo "budgets check: refused 0.005 pF on pw_valid as it should"

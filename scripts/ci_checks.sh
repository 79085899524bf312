#!/usr/bin/env bash
# ---------------------------------------------------------------
# ci_checks.sh  landing checks, one make target a step
# ---------------------------------------------------------------
set -u

passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures\n  $name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# ===============================================================
# Steps
# ===============================================================
step "tools present"                               make ci-tools
step "reference model and cases"                   make model-check
step "sign-off: lock, design, bench, coverage"     make ci-bench
step "sign-off: mutants"                           make ci-mutants
step "four-state run after reset"                  make ci-xcheck
step "four-state run fails on a reset bug"         make ci-xcheck-fault
step "flow through placement"                      make ci-flow
step "sign-off: early on the placed design"        make ci-early
step "flow through detailed routing"               make ci-route
step "route check fails on a spoiled route"        make ci-route-fault
step "last netlist equal to the RTL"               make ci-equivalence
step "equivalence fails on a changed gate"         make ci-equivalence-fault
step "scan flush through every chain"              make scan-flush
step "scan flush fails on a cut chain"             make scan-flush-fault
step "late-kit set-up fails on a spoiled kit"      make late-kit-fault

if [ "$failed" -ne 0 ]; then
  printf 'failed steps:%b\n' "$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

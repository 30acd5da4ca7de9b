#!/usr/bin/env bash
# CI checks
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
results=build/flow/results/ihp-sg13g2/sanetsch/base
passed=0
failed=0

# Record one step's result
step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    echo "=== $name: passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED in $((SECONDS - start)) s"
    failed=$((failed + 1))
  fi
}

# Check the reference model
step "reference model" python3 model/test_model.py

# Test the configuration registers alone, where an error and a clear meet
step "configuration register unit test" scripts/config_regs_sim

# Test the receive logic's discard window after each reset
step "receive reset window unit test" scripts/rx_link_sim

# Run the self-test on the RTL with a faulty link port and link resets at the hand-over
step "self-test link reset simulation" scripts/mbist_link_reset_sim

# The routed repair stage's agreement check, on made-up inputs that it must
# pass and fail
step "routed repair agreement self-test" bash scripts/test_eco_agreement.sh

# Check the lock, the design files, the bench, its coverage and its mutants
step "signoff function" signoff run signoff/sanetsch.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function

# Run the flow through detailed placement
step "flow through placement" make --no-print-directory place NUM_CORES=8

# Hold the placed design to its constraints, macros and supplies
step "placed check" env PLACED_DB=$results/3_place.odb openroad -exit -no_splash scripts/check_placed.tcl

# Judge the constraints on the placed database
step "signoff early" signoff run signoff/sanetsch.toml --early $results/3_place.odb -j 8 --out build/ci/early

# Hold the floorplan and scan to their targets
step "floorplan check" env PLACED_DB=$results/3_place.odb openroad -exit -no_splash scripts/check_floorplan.tcl

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

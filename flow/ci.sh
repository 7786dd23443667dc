#!/usr/bin/env bash
# Continuous-integration steps; each one counts as passed or failed, and any failure fails the run.
set -uo pipefail

passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "--- $name: passed"
    passed=$((passed + 1))
  else
    echo "--- $name: FAILED"
    failed=$((failed + 1))
  fi
}

CORES=${SIGNOFF_CORES:-8}

# FUNCTION
# Coverage runs from RTL freeze on.
step function signoff run signoff/trg.toml -j "$CORES" --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step proofs make proofs

# FLOW THROUGH GLOBAL PLACEMENT
step place make place NUM_THREADS="${NUM_THREADS:-8}"

# FOUR-STATE RESET CHECK ON THE SYNTHESIZED NETLIST
step four-state checks/four_state.sh build/trg/synth.v

# CONSTRAINTS AND TAPS ON THE PLACED DATABASE
step early signoff run signoff/trg.toml -j "$CORES" --early build/trg/place.odb --out build/signoff/ci-early

echo "$passed passed, $failed failed"
test "$failed" -eq 0

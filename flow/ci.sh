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
# Release 1.3's RTL and bench are the patched copy that make eco-source writes. Coverage runs from RTL
# freeze on.
step function bash -c "make eco-source && signoff run signoff/trg.toml -j $CORES --only lock,design,bench,coverage,mutants --out build/signoff/ci-function"
step proofs make proofs proofs-1.3

# FLOW THROUGH GLOBAL PLACEMENT
step place make place NUM_THREADS="${NUM_THREADS:-8}"

# FOUR-STATE RESET CHECK ON THE SYNTHESIZED NETLISTS OF BOTH RELEASES
step four-state checks/four_state.sh build/trg/synth.v
step four-state-1.3 bash -c "make eco-synth NUM_THREADS=${NUM_THREADS:-8} && checks/four_state.sh build/cr1/synth.v"

# CONSTRAINTS AND TAPS ON THE PLACED DATABASE
step early signoff run signoff/trg-1.2.toml -j "$CORES" --early build/trg/place.odb --out build/signoff/ci-early

echo "$passed passed, $failed failed"
test "$failed" -eq 0

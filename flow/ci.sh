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
step function signoff run signoff/trg.toml -j "$CORES" --only lock,design,bench,mutants --out build/signoff/ci-function

# FLOW THROUGH GLOBAL PLACEMENT
step place make place NUM_THREADS="${NUM_THREADS:-8}"

# CONSTRAINTS AND TAPS ON THE PLACED DATABASE
step early signoff run signoff/trg.toml -j "$CORES" --early build/trg/place.odb --out build/signoff/ci-early

echo "$passed passed, $failed failed"
test "$failed" -eq 0

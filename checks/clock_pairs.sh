#!/usr/bin/env bash
set -euo pipefail

database=${1:?database}
table=${2:?reStructuredText table to write}
stem=${3:-}                          # STEM_slow.spef and STEM_fast.spef
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export NUM_THREADS=${CHECK_THREADS:-4}
work=${CHECK_WORK:-build/checks/clock_pairs}

inputs=("$database")
for corner in slow fast; do
  if [[ -n $stem ]]; then
    inputs+=("${stem}_$corner.spef")
  fi
done
for input in "${inputs[@]}"; do
  if [[ ! -s $input ]]; then
    echo "clock pairs: $input is missing" >&2
    exit 1
  fi
done

mkdir -p "$work" "$(dirname "$table")"

# ONE SESSION PER CORNER
# The flow's setup writes its reports under BUILD_DIR, which points at the scratch folder here.
for corner in slow fast; do
  rm -f "$work/$corner.txt"
  start=$SECONDS
  (
    export CHECK_DB=$database CORNER=$corner CLOCK_PAIRS_OUT=$work/$corner.txt BUILD_DIR=$work
    if [[ -n $stem ]]; then
      export CHECK_SPEF=${stem}_$corner.spef
    fi
    openroad -exit -no_init -threads "$NUM_THREADS" checks/clock_pairs.tcl > "$work/$corner.log" 2>&1
  ) || { tail -20 "$work/$corner.log"; exit 1; }
  if [[ ! -s $work/$corner.txt ]]; then
    echo "clock pairs: no timed pair at the $corner corner" >&2
    exit 1
  fi
  echo "clock pairs: $corner corner took $((SECONDS - start)) s"
done

# TABLE
# Pairs are listed in the slow session's order; a dash is a pair without a timed path.
parasitics=${stem:+"extracted parasitics (${stem}_CORNER.spef)"}
parasitics=${parasitics:-"wires estimated from placement"}
awk -v source="$database" -v parasitics="$parasitics" '
  FNR == NR { slow[$1 " " $2] = $3 " " $4; order[++count] = $1 " " $2; next }
  { fast[$1 " " $2] = $3 " " $4; if (!(($1 " " $2) in slow)) order[++count] = $1 " " $2 }
  function cell(value) { if (value != "-" && value + 0 < 0) { negative++ } return value }
  END {
    rule = "========  ========  ==========  =========  ==========  ========="
    print "Clock pairs"
    print "==========="
    print ""
    print "Worst setup and hold slack in ps for each launch and capture clock in func mode, from"
    print source " with " parasitics "."
    print ""
    print rule
    printf "%-8s  %-8s  %-10s  %-9s  %-10s  %s\n", "Launch", "Capture", "Setup slow", "Hold slow", "Setup fast", "Hold fast"
    print rule
    for (i = 1; i <= count; i++) {
      pair = order[i]
      split(pair, clocks, " ")
      split((pair in slow) ? slow[pair] : "- -", s, " ")
      split((pair in fast) ? fast[pair] : "- -", f, " ")
      printf "%-8s  %-8s  %-10s  %-9s  %-10s  %s\n", clocks[1], clocks[2], cell(s[1]), cell(s[2]), cell(f[1]), cell(f[2])
    }
    print rule
    exit (negative > 0)
  }
' "$work/slow.txt" "$work/fast.txt" > "$table" && status=0 || status=$?

cat "$table"
if [[ $status -ne 0 ]]; then
  echo "clock pairs: negative slack, FAIL"
  exit 1
fi
echo "clock pairs: no negative slack, pass"

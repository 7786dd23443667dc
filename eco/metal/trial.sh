#!/bin/bash
# The trial of the metal-only flow on release 1.4's signed-off database: the gate and its change, the flow from
# the start database to the GDS, and the setup slack through the trial's nets before and after, at SS and FF in
# both modes.
set -euo pipefail
: "${BUILD_DIR:?}" "${PLATFORM_DIR:?}" "${FLOW_HOME:?}"
export BUILD_DIR PLATFORM_DIR FLOW_HOME NUM_THREADS=${NUM_THREADS:-12}
RELEASE=${RELEASE:-build/trg}
START=${START:-eco_swap}
export START_DB=$RELEASE/$START.odb START_SPEF=$RELEASE/${START}_slow.spef CHANGE=$BUILD_DIR/trial.change
LOGS=$BUILD_DIR/logs
mkdir -p "$LOGS"
OPENROAD="openroad -exit -no_init -threads $NUM_THREADS"

# GATE
for round in func shift; do
  CORNER=slow ROUND=$round $OPENROAD eco/metal/trial_pick.tcl > "$LOGS/trial_pick_$round.log" 2>&1 \
    || { tail -20 "$LOGS/trial_pick_$round.log"; exit 1; }
  grep -h "^trial: " "$LOGS/trial_pick_$round.log"
done

# FLOW
eco/metal/run.sh

# PATHS
# The worst path through the gate's output net and each of its input nets, on the start and on the trial
paths=$BUILD_DIR/reports/trial_paths.tsv
: > "$paths"
for database in start metal; do
  for corner in slow fast; do
    sessions=()
    for mode in func shift; do
      if [ $database = start ]; then
        db=$START_DB spef=$RELEASE/${START}_$corner.spef
      else
        db=$BUILD_DIR/metal.odb spef=$BUILD_DIR/metal_$corner.spef
      fi
      LABEL=$database CORNER=$corner MODE=$mode DB=$db SPEF=$spef NETS=$BUILD_DIR/trial_nets.txt OUT=$paths \
        $OPENROAD eco/metal/paths.tcl > "$LOGS/trial_paths_${database}_${corner}_$mode.log" 2>&1 &
      sessions+=($!)
    done
    for session in "${sessions[@]}"; do
      wait "$session" || { tail -20 "$LOGS"/trial_paths_"${database}"_"${corner}"_*.log; exit 1; }
    done
  done
done
sort -k4,4 -k2,2 -k3,3 -k1,1r "$paths" | column -t -s $'\t'

#!/bin/bash
# Metal-only change on spare cells, from a routed and extracted start database to the GDS. Each stage's
# time goes to $BUILD_DIR/logs/metal_times.txt.
set -euo pipefail
: "${BUILD_DIR:?}" "${PLATFORM_DIR:?}" "${FLOW_HOME:?}" "${START_DB:?}" "${START_SPEF:?}" "${CHANGE:?}"
export BUILD_DIR PLATFORM_DIR FLOW_HOME NUM_THREADS=${NUM_THREADS:-4}
STAGE=${STAGE:-metal}
PASSES=${PASSES:-4}
LOGS=$BUILD_DIR/logs
REPORTS=$BUILD_DIR/reports
mkdir -p "$LOGS" "$REPORTS"
OPENROAD="openroad -exit -no_init -threads $NUM_THREADS"
LEF=$PLATFORM_DIR/lef
LEFS="$LEF/asap7_tech_1x_201209.lef $LEF/asap7sc7p5t_28_L_1x_220121a.lef $LEF/asap7sc7p5t_28_R_1x_220121a.lef
  $LEF/asap7sc7p5t_28_SL_1x_220121a.lef $LEF/fakeram_256x128.lef $LEF/fakeregfile_64x64.lef"
CELL_LEFS=$(for lef in $LEFS; do [ "$lef" = "$LEF/asap7_tech_1x_201209.lef" ] || echo "--cell-lef $lef"; done)
TIMES=$LOGS/metal_times.txt
: > "$TIMES"
started=$(date +%s)

stage() {
  local name=$1
  shift
  local begin
  begin=$(date +%s)
  echo "metal: $name: $*"
  "$@" || { echo "metal: $name failed"; exit 1; }
  echo "$name $(( $(date +%s) - begin )) s" | tee -a "$TIMES"
}

# A tool session with its log; the log ends with the session's peak memory.
session() {
  local log=$1
  shift
  /usr/bin/time -a -o "$LOGS/$log.log" -f "metal session: %e s, peak %M kB" "$@" > "$LOGS/$log.log" 2>&1 \
    || { tail -20 "$LOGS/$log.log"; return 1; }
  grep -h "^metal " "$LOGS/$log.log" || true
}

# MAP
stage map session metal_map env CORNER=slow START_DB="$START_DB" START_SPEF="$START_SPEF" CHANGE="$CHANGE" \
  $OPENROAD eco/metal/map.tcl

# ROUTE
# Each pass routes the changed nets in a window around them, splices their wiring into the patched database
# and checks the window there against the start, while the start's own check runs beside the route. The
# router does not apply corner spacing and some end-of-line rules against the special wiring that holds the
# kept nets, so each new marker becomes a keepout in the next pass's window; the kept wire stays as it is.
keepout=$BUILD_DIR/metal_keepout.txt
: > "$keepout"
clean=0
for pass in $(seq 1 "$PASSES"); do
  window=metal_window_$pass
  stage "crop $pass" python3 eco/metal/window.py crop --patched "$BUILD_DIR/metal_patched.def" \
    --routed "$BUILD_DIR/metal_changed_nets.txt" --keepout "$keepout" --tech-lef "$LEF/asap7_tech_1x_201209.lef" \
    $CELL_LEFS --output "$BUILD_DIR/$window.def" --window "$BUILD_DIR/$window.txt"
  start_check=$REPORTS/${window}_start.rpt
  checking=""
  if [ "$pass" -gt 1 ] && cmp -s "$BUILD_DIR/$window.txt" "$BUILD_DIR/metal_window_$((pass - 1)).txt"; then
    cp "$REPORTS/metal_window_$((pass - 1))_start.rpt" "$start_check"
  else
    stage "check start $pass" session "metal_check_start_$pass" env CORNER=slow STEP=check CHECK_DB="$START_DB" \
      WINDOW_BOX="$BUILD_DIR/$window.txt" MARKERS="$start_check" $OPENROAD eco/metal/route.tcl &
    checking=$!
  fi
  stage "window route $pass" session "$window" env CORNER=slow STEP=window WINDOW=$window $OPENROAD eco/metal/route.tcl
  stage "splice $pass" session "metal_splice_$pass" env ROUTED="$BUILD_DIR/metal_changed_nets.txt" \
    ROUTED_DEF="$BUILD_DIR/${window}_routed.def" openroad -python -exit eco/metal/splice.py
  if [ -n "$checking" ]; then
    wait "$checking" || { echo "metal: the start's check failed"; exit 1; }
  fi
  stage "check spliced $pass" session "metal_check_spliced_$pass" env CORNER=slow STEP=check \
    CHECK_DB="$BUILD_DIR/metal_spliced.odb" WINDOW_BOX="$BUILD_DIR/$window.txt" MARKERS="$REPORTS/${window}_spliced.rpt" \
    $OPENROAD eco/metal/route.tcl
  if python3 eco/metal/window.py markers --start "$start_check" --result "$REPORTS/${window}_spliced.rpt" \
      --grid "$BUILD_DIR/metal_patched.def" --keepout "$keepout" | tee "$LOGS/metal_markers_$pass.log"; then
    clean=1
    break
  fi
done
if [ $clean != 1 ]; then
  echo "metal: new markers in the window after $PASSES passes"
  exit 1
fi
echo "metal: $(wc -l < "$BUILD_DIR/metal_changed_nets.txt") nets routed, the window clean in pass $pass with $(wc -l < "$keepout") keepouts"
cp "$BUILD_DIR/metal_spliced.odb" "$BUILD_DIR/eco_route.odb"

# FINAL STAGE
# The flow's own final stage on the routed database: DEF, netlists, extracted parasitics, timing at SS and FF
for corner in slow fast; do
  stage "final $corner" session "${STAGE}_$corner" env STAGE="$STAGE" CORNER=$corner $OPENROAD flow/finish.tcl
  cat "$REPORTS/${STAGE}_${corner}_timing.txt"
done

# STREAM
# As the Makefile's GDS rule: the stage's DEF and the kit's cell layouts, the fakeram and fakeregfile cells
# left empty
gds() {
  python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$PLATFORM_DIR/KLayout/asap7.lyt" \
    --output "$BUILD_DIR/klayout.lyt" --lef-files $LEFS --reference-dir "$BUILD_DIR"
  GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=trg -rd in_def="$BUILD_DIR/$STAGE.def" \
    -rd in_files="$(for vt in L R SL; do echo -n "$PLATFORM_DIR/gds/asap7sc7p5t_28_${vt}_220121a.gds "; done)" \
    -rd seal_file= -rd layer_map= -rd out_file="$BUILD_DIR/$STAGE.gds" -rd tech_file="$BUILD_DIR/klayout.lyt" \
    -r "$FLOW_HOME/util/def2stream.py" > "$LOGS/${STAGE}_gds.log" 2>&1 \
    || { rm -f "$BUILD_DIR/$STAGE.gds"; tail -20 "$LOGS/${STAGE}_gds.log"; return 1; }
}
stage stream gds
echo "metal: start database to GDS in $(( $(date +%s) - started )) s" | tee -a "$TIMES"

# DECK OVER THE WINDOW
# Sign-off's DRC runs on a sample of the die's windows, which need not hold the change, so the flow's deck
# runs on the start's and the result's GDS clipped to the route's window and 2 um round it.
deck() {
  local which gds runs=()
  for which in start "$STAGE"; do
    gds=$([ "$which" = start ] && echo "${START_GDS:-${START_DB%.odb}.gds}" || echo "$BUILD_DIR/$STAGE.gds")
    python3 eco/metal/deck.py clip --gds "$gds" --window "$BUILD_DIR/$window.txt" --output "$BUILD_DIR/deck_$which.gds"
    klayout -b -r "$PLATFORM_DIR/drc/asap7.lydrc" -rd in_gds="$BUILD_DIR/deck_$which.gds" \
      -rd report_file="$REPORTS/deck_$which.lyrdb" > "$LOGS/deck_$which.log" 2>&1 &
    runs+=($!)
  done
  for run in "${runs[@]}"; do
    wait "$run" || { echo "metal: the deck did not run, see $LOGS/deck_*.log"; return 1; }
  done
  python3 eco/metal/deck.py compare --start "$REPORTS/deck_start.lyrdb" --result "$REPORTS/deck_$STAGE.lyrdb" \
    | tee "$LOGS/metal_deck.log"
}
stage deck deck

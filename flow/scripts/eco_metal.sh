#!/bin/bash
# Metal-only ECO of the routed handler
set -euo pipefail
: "${ECO_BASE_RESULTS:?}" "${ECO_SYNTH:?}" "${ECO_OUT_DIR:?}" "${ECO_LIBS:?}" "${ECO_LIBS_SS:?}"
: "${OPENROAD_EXE:?}" "${PATCH_SYNTH:?}" "${PATCH_LIBS:?}" "${RC_LEFS:?}" "${PLATFORM_DIR:?}"
scripts=$(dirname "$0")
run_router() {
  "$OPENROAD_EXE" -threads "${PNR_THREADS:-8}" -exit -no_splash -no_init "$@"
}
mkdir -p "$ECO_OUT_DIR/patch"

echo "== ECO patch on a scratch copy of the base"
ECO_BASE_ODB=$ECO_BASE_RESULTS/6_final.odb ECO_OUT_DIR=$ECO_OUT_DIR/patch \
  ECO_SCAN_SCRIPT=$scripts/eco_scan_netlist.py run_router "$scripts/eco_patch.tcl" > "$ECO_OUT_DIR/patch/patch.log" 2>&1 \
  || { tail -20 "$ECO_OUT_DIR/patch/patch.log"; exit 1; }
grep '^ECO patch:' "$ECO_OUT_DIR/patch/patch.log"
python3 "$scripts/eco_patch_module.py" "$ECO_OUT_DIR/patch/patch.tsv" "$ECO_OUT_DIR/patch/patch.v" \
  "$ECO_OUT_DIR/patch/ports.tsv" $ECO_LIBS

echo "== ECO patch: base timing at its ports"
ECO_LIBS=$ECO_LIBS_SS ECO_BASE_ODB=$ECO_BASE_RESULTS/6_final.odb ECO_BASE_SPEF=$ECO_BASE_RESULTS/6_final.spef \
  ECO_PATCH_SDC=$ECO_OUT_DIR/patch/patch.sdc ECO_PATCH_TSV=$ECO_OUT_DIR/patch/patch.tsv \
  ECO_PATCH_PORTS=$ECO_OUT_DIR/patch/ports.tsv run_router "$scripts/eco_patch_timing.tcl" \
  > "$ECO_OUT_DIR/patch/timing.log" 2>&1 || { tail -20 "$ECO_OUT_DIR/patch/timing.log"; exit 1; }
grep '^Patch timing:' "$ECO_OUT_DIR/patch/timing.log"

echo "== ECO patch: mapped onto the spares' functions"
PATCH_SDC=$ECO_OUT_DIR/patch/patch.sdc $PATCH_SYNTH "$ECO_OUT_DIR/patch/patch.v" "$ECO_OUT_DIR/patch/patch_spare.v" \
  "$ECO_SPARE_CELLS" $PATCH_LIBS > "$ECO_OUT_DIR/patch/synth.log" 2>&1 || { tail -20 "$ECO_OUT_DIR/patch/synth.log"; exit 1; }

# Lay the patch onto the spares in rounds
# The second round weighs each net by how far its gates missed setup in the
# first, on the forecast's extraction. Each later round keeps the spares of
# the gates that the one before left with setup to spare, places the others
# again, and drives the nets that came out over the slew target through
# spare buffers, until setup is met and no net is over sign-off's slew
# limit, or eight rounds have run.
previous=()
for round in 1 2 3 4 5 6 7 8; do
  echo "== ECO round $round: spares assigned, wired and routed"
  out=$ECO_OUT_DIR/round$round
  mkdir -p "$out"
  ECO_KEEP_EARLIER=$([[ $round -ge 3 ]] && echo 1 || echo 0) python3 "$scripts/eco_spare_map.py" \
    "$ECO_OUT_DIR/patch/patch.tsv" "$ECO_OUT_DIR/patch/ports.tsv" \
    "$ECO_OUT_DIR/patch/patch_spare.v" "$ECO_BASE_RESULTS/6_final.def" "$out/plan.tsv" "$out/spares.txt" "${previous[@]}"
  ECO_BASE_ODB=$ECO_BASE_RESULTS/6_final.odb ECO_PLAN=$out/plan.tsv ECO_OUT_DIR=$out \
    run_router "$scripts/handler_eco_metal.tcl" > "$out/eco.log" 2>&1 || { tail -20 "$out/eco.log"; exit 1; }
  grep '^ECO:' "$out/eco.log"

  echo "== ECO round $round: setup and slew on the forecast's extraction"
  RC_DEF=$out/6_final.def RC_SPEF=$out/extracted.spef RCX_RULES=$PLATFORM_DIR/rcx_patterns.rules \
    openroad -exit -no_splash -no_init -threads 1 "$scripts/extract_rc.tcl" > "$out/extract.log" 2>&1 \
    || { tail -5 "$out/extract.log"; exit 1; }
  ECO_LIBS=$ECO_LIBS_SS ECO_ODB=$out/6_final.odb ECO_SPEF=$out/extracted.spef ECO_SLACK=$out/spare_slack.txt \
    run_router "$scripts/eco_spare_slack.tcl" > "$out/slack.log" 2>&1 || { tail -5 "$out/slack.log"; exit 1; }
  slack=$(awk '/^worst slack max/ { print $4 }' "$out/slack.log")
  over=$(awk '$4 > 320' "$out/spare_slack.txt" | wc -l)
  echo "ECO round $round: setup $slack ps, $over spare pins on nets over 320 ps of slew"
  previous=("$out/spare_slack.txt" "$out/spares.txt")
  if [[ $round -ge 3 && $over -eq 0 ]] && awk -v slack="$slack" 'BEGIN { exit !(slack >= 0) }'; then
    break
  fi
done
cp "$out"/6_final.odb "$out"/6_final.def "$out"/6_final.v "$out"/plan.tsv "$out"/spares.txt "$ECO_OUT_DIR"/
echo "== ECO: round $round's layout written to $ECO_OUT_DIR"

#!/usr/bin/env bash
# Placed or synthesized netlist against the RTL
set -euo pipefail

# usage: tools/netlist_equiv.sh TOP ODB|NETLIST STAGES WORK_DIR LIBS... -- RTL...
# STAGES is a synthesis run's stage folder, or several joined by ':', each
# given to the checker as hints. A layout that a metal-only ECO made from
# the base's netlist needs the base's stages beside the ECO synthesis's.
# EQUIV_CLOCKS lists the clocks (clk by default); with more than one, the
# checker's control rule is off, so glitches and crossings go unchecked.
# EQUIV_BLACKBOXES lists modules of the RTL kept as boxes, compared at their
# pins.
if [[ $# -lt 6 ]]; then
  echo "usage: tools/netlist_equiv.sh TOP ODB|NETLIST STAGES WORK_DIR LIB... -- RTL..." >&2
  exit 64
fi
top=$1
odb=$(realpath "$2")
IFS=: read -r -a stage_dirs <<< "$3"
stages=()
for dir in "${stage_dirs[@]}"; do
  stages+=("$(realpath "$dir")")
done
mkdir -p "$4"
work=$(realpath "$4")
shift 4
libs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  libs+=("$(realpath "$1")")
  shift
done
shift
rtl=()
for file in "$@"; do
  rtl+=("$(realpath "$file")")
done

say() {
  echo "netlist_equiv: $*"
}

# The checker refuses inputs in its working folder and paths through links,
# so every input goes one folder below the real work folder.
rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work"

# Write the placed netlist, or take the synthesized one
if [[ $odb == *.odb ]]; then
  say "writing the netlist of $odb"
  cat > in/export.tcl << 'EOF'
read_db $::env(EQ_ODB)
write_verilog $::env(EQ_NET)
EOF
  EQ_ODB=$odb EQ_NET=in/placed.v laypnr -exit -no_splash -no_init in/export.tcl > export.log 2>&1
else
  say "reading the netlist $odb"
  cp "$odb" in/placed.v
fi

# Take the scan outputs off a copy of the netlist
# The chains are stitched after synthesis, so scan_out is compared nowhere;
# its drivers stay as internal wires.
python3 - << 'EOF'
import re
text = open("in/placed.v").read()
end = text.index(");")
text = re.sub(r",\s*scan_out\b", "", text[:end]) + text[end:]
text = re.sub(r"\boutput (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", text, count=1)
open("in/net.v", "w").write(text)
EOF

# Write the reference from the RTL
say "writing the reference of $top"
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
read -r -a boxes <<< "${EQUIV_BLACKBOXES:-}"
for box in "${boxes[@]}"; do
  lib_args+=(--blackbox "$box")
done
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out -o in/ref.v --findings in/findings.txt \
  "${rtl[@]}" > ref.log 2>&1
if grep -Eq "^(stop|undriven|full_case|parallel_case|z) " in/findings.txt; then
  say "the reference has findings that this job does not allow:"
  grep -E "^(stop|undriven|full_case|parallel_case|z) " in/findings.txt
  exit 4
fi
hint_dirs=()
for index in "${!stages[@]}"; do
  hint=in/stages
  [[ $index -gt 0 ]] && hint=in/stages_$index
  cp -r "${stages[$index]}" "$hint"
  hint_dirs+=("$hint")
done

# Write the job
quoted=$(printf "'%s', " "${libs[@]}")
read -r -a clocks <<< "${EQUIV_CLOCKS:-clk}"
clock_list=$(printf "'%s', " "${clocks[@]}")
hint_list=$(printf "'%s', " "${hint_dirs[@]}")
control_line=""
if [[ ${#clocks[@]} -gt 1 ]]; then
  control_line=$'\ncontrol_rule: off'
fi
cat > job.yaml << EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]${control_line}
constants: {scan_en: 0, test_mode: 0}
hints: [${hint_list%, }]
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_WALL:-1200}
report_json: equiv.json
log_file: equiv.log
EOF

# Prove
say "proving $top"
status=0
eqcheck --config job.yaml > equiv.out 2>&1 || status=$?
grep -m1 "Verdict" equiv.out || tail -3 equiv.out
if [[ $status -eq 0 ]]; then
  say "$top: the netlist equals the RTL with scan_en and test_mode at 0"
else
  say "$top: no proof (exit $status)"
fi
exit $status

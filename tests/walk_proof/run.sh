#!/usr/bin/env bash
# Walk step: serial form against restructured form at the handler's ports
#
# Two handlers, one with each walk, side by side under the top's packet
# rule, proven equal by k-induction (SymbiYosys, z3). Bounded runs show
# that the assumptions allow walks that write and end, and a mutant of the
# serial walk (level 0 and 1 strides swapped) must be told apart.
set -euo pipefail

say() {
  echo "walk_proof: $*"
}

if [[ $# -ne 1 ]]; then
  echo "usage: tests/walk_proof/run.sh WORK_DIR" >&2
  exit 64
fi
if [[ ! -f rtl/reference/dtu_walk.sv || ! -f rtl/handler/dtu_walk.sv ]]; then
  say "run this from the repository root" >&2
  exit 64
fi
for tool in python3 yosys sby z3; do
  if ! command -v "$tool" > /dev/null; then
    say "$tool is not on PATH" >&2
    exit 5
  fi
done

here=$(pwd -P)/tests/walk_proof
mkdir -p "$1"
work=$(realpath "$1")
rm -rf "$work"
mkdir -p "$work"
started=$(date +%s)
say "work folder $work"

# Copy the handler's RTL with its clock gates read as enables
# build_rtl DIR SERIAL_WALK
build_rtl() {
  local dir=$1 serial=$2 file
  mkdir -p "$dir"
  for file in rtl/common/*.sv rtl/handler/*.sv; do
    case $(basename "$file") in
      dtu_walk.sv | dtu_clock_gate.sv) cp "$file" "$dir/" ;;
      *) python3 "$here/ungate.py" "$file" "$dir/$(basename "$file")" > /dev/null ;;
    esac
  done
  cp "$here/clock_gate.sv" "$dir/dtu_clock_gate.sv"
  cp "$here/sram_models.sv" "$dir/sram_models.sv"
  sed 's/^module dtu_walk /module dtu_walk_serial /' "$serial" > "$dir/dtu_walk_serial.sv"
  sed -e 's/^module dtu_handler /module dtu_handler_serial /' -e 's/^  dtu_walk u_walk /  dtu_walk_serial u_walk /' \
    "$dir/dtu_handler.sv" > "$dir/dtu_handler_serial.sv"
  if ! grep -q '^  dtu_walk_serial u_walk ' "$dir/dtu_handler_serial.sv"; then
    say "the handler's walk instance was not found" >&2
    exit 1
  fi
}

build_rtl "$work/rtl" rtl/reference/dtu_walk.sv
for file in rtl/common/*.sv rtl/handler/*.sv; do
  python3 "$here/ungate.py" "$file" /dev/null
done | grep -v ': 0 clock gates' | sed 's/^/  /'

# List the serial handler's registers, with the SRAMs' own models so that
# no register that only addresses an SRAM is swept away
handler_files=()
for file in "$work"/rtl/*.sv; do
  case $(basename "$file") in
    sram_models.sv) ;;
    *) handler_files+=("$file") ;;
  esac
done
yosys -q -l "$work/registers.log" -p "read_slang ${handler_files[*]} rtl/models/*.sv --top dtu_handler_serial; \
  prep -top dtu_handler_serial -flatten; write_json $work/registers.json" > /dev/null
python3 "$here/gen_miter.py" "$work/registers.json" "$work/miter.sv" | sed 's/^/  /'

# Flatten the miter over a copy of the RTL and tie the registers
# flatten NAME RTL_DIR [MITER]
flatten() {
  local name=$1 dir=$2 miter=${3:-$work/miter.sv}
  mkdir -p "$work/$name"
  yosys -q -l "$work/$name/flatten.log" -p "read_slang $dir/*.sv $miter --top walk_handler_miter; \
    prep -top walk_handler_miter -flatten; write_json $work/$name/flat.json" > /dev/null
  python3 "$here/share_regs.py" "$work/$name/flat.json" "$work/$name/miter.json" | sed 's/^/  /'
}

# Write and run a prover job: NAME MODE DEPTH MODEL ENGINE
# The mutant's bounded run goes to ABC's bmc3, whose traces z3 replays,
# because smtbmc with z3 spends ten minutes and more on each cycle past the
# eighth.
job() {
  local name=$1 mode=$2 depth=$3 model=$4 engine=$5 status=0
  cat > "$work/$name.sby" << EOT
[options]
mode $mode
depth $depth
aigsmt z3

[engines]
$engine

[script]
read_json miter.json
prep -top walk_handler_miter

[files]
$model
EOT
  say "prover job $name ($mode, depth $depth)"
  (cd "$work" && sby -f "$name.sby" > "$name.out" 2>&1) || status=$?
  grep -h "summary: \(successful\|engine_0\|  failed\|  reached\)\|DONE" "$work/$name.out" \
    | sed 's/^.*summary: /  /; s/^.*DONE/  DONE/'
  return "$status"
}

flatten model_proof "$work/rtl"
build_rtl "$work/mutant_rtl" rtl/reference/dtu_walk.sv
sed -i -e "s/2'd0: stride = stride0;/2'd0: stride = stride1;/" -e "s/2'd1: stride = stride1;/2'd1: stride = stride0;/" \
  "$work/mutant_rtl/dtu_walk_serial.sv"
if cmp -s rtl/reference/dtu_walk.sv "$work/mutant_rtl/dtu_walk_serial.sv"; then
  say "the mutation found no stride select to swap" >&2
  exit 1
fi
flatten model_mutant "$work/mutant_rtl"

# Write a miter for each cover point, its negation asserted
python3 "$here/reach_points.py" "$work/miter.sv" "$work/miter_reach_" | sed 's/^/  /'
points=$(ls "$work"/miter_reach_*.sv | wc -l)
for point in $(seq "$points"); do
  flatten "model_reach_$point" "$work/rtl" "$work/miter_reach_$point.sv"
done

# Reach the cover points and run the mutant beside the proof
# Each cover point is reached by a bounded run on ABC's bmc3 that must fail
# on the point's negation, and z3 replays the trace. The cover run of
# smtbmc with z3 spent over 50 minutes on its twelfth cycle without an
# answer.
for point in $(seq "$points"); do
  job "reach_$point" bmc 24 "$work/model_reach_$point/miter.json" "abc bmc3" > "$work/reach_$point.summary" 2>&1 &
done
mutant_status=0
job mutant bmc 20 "$work/model_mutant/miter.json" "abc bmc3" > "$work/mutant.summary" 2>&1 &
prove_status=0
job prove prove 1 "$work/model_proof/miter.json" "smtbmc z3" || prove_status=$?
wait
for point in $(seq "$points"); do
  cat "$work/reach_$point.summary"
done
cat "$work/mutant.summary"

covers=$(grep -l "DONE (FAIL" "$work"/reach_*.out | wc -l)
mutant_fail=$(grep -c "DONE (FAIL" "$work/mutant.out" || true)
echo
say "results, run time $(($(date +%s) - started)) s"
printf '  %-58s %s\n' "serial against restructured handler, k-induction:" \
  "$([[ $prove_status == 0 ]] && echo pass || echo "not proved ($prove_status)")"
printf '  %-58s %s\n' "runs that reach a walk, a write, its end and pkt_done:" "$covers of $points reached"
printf '  %-58s %s\n' "mutant serial walk (strides swapped), 20 cycles from reset:" \
  "$([[ $mutant_fail == 1 ]] && echo differ || echo "not told apart ($mutant_status)")"

if [[ $prove_status == 0 && $points == 4 && $covers == 4 && $mutant_fail == 1 ]]; then
  say "PROVED: at the handler's ports, under the top's packet rule, with scan_en and test_mode at 0,"
  say "  the handler with the serial walk and the handler with the restructured walk give the same"
  say "  outputs in every cycle after two reset cycles, register for register, once the registers that"
  say "  the reset leaves unset hold the same values in both; clock gates are read as enables and each"
  say "  SRAM as any read data that is the same for both while their inputs agree, which is shown."
  say "  The mutant was told apart, so the comparison can fail."
  exit 0
fi
say "NOT PROVED"
exit 1

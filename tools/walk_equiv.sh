#!/usr/bin/env bash
# Walk step equivalence, serial against restructured
set -euo pipefail

usage() {
  echo "usage: tools/walk_equiv.sh WORK_DIR [--handler]" >&2
  exit 64
}

[[ $# -ge 1 ]] || usage
work_arg=$1
shift
run_handler=0
while [[ $# -gt 0 ]]; do
  case $1 in
    --handler) run_handler=1 ;;
    *) usage ;;
  esac
  shift
done

say() {
  echo "walk_equiv: $*"
}

# Check the place and the tools
if [[ ! -f rtl/reference/dtu_walk.sv || ! -f rtl/handler/dtu_walk.sv ]]; then
  say "run this from the repository root" >&2
  exit 64
fi
for tool in gatesyn eqcheck sby yosys z3; do
  if ! command -v "$tool" > /dev/null; then
    say "$tool is not on PATH" >&2
    exit 5
  fi
done
: "${FLOW_HOME:=/opt/orfs/flow}"
threads=${WALK_EQUIV_THREADS:-4}
unit_wall=${WALK_EQUIV_WALL:-600}
handler_wall=${WALK_EQUIV_HANDLER_WALL:-1800}
repo=$(pwd -P)
template=$repo/tools/walk_equiv.yaml
synth_script=$repo/tools/walk_equiv.tcl

# The checker refuses paths through a symbolic link, so the work folder is
# resolved to its real place before anything is written there.
mkdir -p "$work_arg"
work=$(realpath "$work_arg")
say "work folder $work"
rm -rf "$work"/{src,unit,formal,handler_serial,handler_restructured,handler}
mkdir -p "$work"/{lib,src/mutant,unit,formal}
started=$(date +%s)

# Unpack the slow corner
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
cell_libs=()
for name in asap7sc7p5t_INVBUF_RVT_SS_nldm_220122 asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120 \
    asap7sc7p5t_AO_RVT_SS_nldm_211120 asap7sc7p5t_OA_RVT_SS_nldm_211120; do
  [[ -f $work/lib/$name.lib ]] || gunzip -c "$nldm/$name.lib.gz" > "$work/lib/$name.lib"
  cell_libs+=("$work/lib/$name.lib")
done
cp "$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$work/lib/"
cell_libs+=("$work/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
macro_libs=()
for name in fakeram7_64x256 fakeram_256x128 fakeregfile_64x64; do
  cp "$nldm/$name.lib" "$work/lib/"
  macro_libs+=("$work/lib/$name.lib")
done
lib_args=()
for lib in "${cell_libs[@]}" "${macro_libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# Write the walk under the handler's rules
# The handler changes its slot copy only at a packet header, which the top
# sends only after pkt_done, so the copy stands still while a walk runs. It
# reads block_addr, block_offset, block_bytes and position only with emit,
# which needs a running walk. The fill producer computes every checkpoint
# entry from the slot's descriptor, so each index lies below its count.
cat > "$work/src/walk_equiv_unit.sv" << 'EOF'
// Walk under the handler's rules
module walk_equiv_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [47:0] base,
  input  logic [23:0] target_low,
  input  logic [31:0] entry_block,
  input  logic [31:0] entry_row,
  input  logic [15:0] entry_left,
  input  logic [11:0] entry_index0,
  input  logic [11:0] entry_index1,
  input  logic [11:0] entry_index2,
  input  logic [11:0] count0,
  input  logic [11:0] count1,
  input  logic [11:0] count2,
  input  logic [15:0] length0,
  input  logic [15:0] length1,
  input  logic [15:0] length2,
  input  logic [47:0] stride0,
  input  logic [47:0] stride1,
  input  logic [47:0] stride2,
  input  logic [47:0] plane_stride,
  input  logic [26:0] row_bytes,
  input  logic [26:0] last_row_bytes,
  input  logic [26:0] plane_bytes,
  input  logic        emit_ready,
  input  logic [6:0]  piece_bytes,
  input  logic        piece_ends_block,
  input  logic        piece_ends_packet,
  output logic        emit,
  output logic [47:0] block_addr,
  output logic [25:0] block_offset,
  output logic [15:0] block_bytes,
  output logic [12:0] position,
  output logic        finish,
  output logic        overrun
);

  // Follow the walk from start to finish
  logic busy;
  logic walk_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (walk_start) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  // Hold the slot copy while a walk runs
  localparam int COPY_BITS = 3 * 12 + 3 * 16 + 4 * 48 + 3 * 27;

  logic [COPY_BITS-1:0] copy_in;
  logic [COPY_BITS-1:0] copy_held;
  logic [COPY_BITS-1:0] copy;

  assign copy_in = {count0, count1, count2, length0, length1, length2, stride0, stride1, stride2,
                    plane_stride, row_bytes, last_row_bytes, plane_bytes};
  assign copy = busy ? copy_held : copy_in;

  always_ff @(posedge clk) begin
    copy_held <= copy;
  end

  logic [11:0] walk_count0;
  logic [11:0] walk_count1;
  logic [11:0] walk_count2;
  logic [15:0] walk_length0;
  logic [15:0] walk_length1;
  logic [15:0] walk_length2;
  logic [47:0] walk_stride0;
  logic [47:0] walk_stride1;
  logic [47:0] walk_stride2;
  logic [47:0] walk_plane_stride;
  logic [26:0] walk_row_bytes;
  logic [26:0] walk_last_row_bytes;
  logic [26:0] walk_plane_bytes;

  assign {walk_count0, walk_count1, walk_count2, walk_length0, walk_length1, walk_length2, walk_stride0,
          walk_stride1, walk_stride2, walk_plane_stride, walk_row_bytes, walk_last_row_bytes,
          walk_plane_bytes} = copy;

  // Start only from entries whose indices lie below the counts
  assign walk_start = start & (entry_index0 < walk_count0) & (entry_index1 < walk_count1)
                    & (entry_index2 < walk_count2);

  // Show the block and the position only while a walk runs
  logic [47:0] walk_block_addr;
  logic [25:0] walk_block_offset;
  logic [15:0] walk_block_bytes;
  logic [12:0] walk_position;

  assign block_addr = busy ? walk_block_addr : 48'd0;
  assign block_offset = busy ? walk_block_offset : 26'd0;
  assign block_bytes = busy ? walk_block_bytes : 16'd0;
  assign position = busy ? walk_position : 13'd0;

  dtu_walk u_walk (
    .clk               (clk),
    .rst               (rst),
    .start             (walk_start),
    .base              (base),
    .target_low        (target_low),
    .entry_block       (entry_block),
    .entry_row         (entry_row),
    .entry_left        (entry_left),
    .entry_index0      (entry_index0),
    .entry_index1      (entry_index1),
    .entry_index2      (entry_index2),
    .count0            (walk_count0),
    .count1            (walk_count1),
    .count2            (walk_count2),
    .length0           (walk_length0),
    .length1           (walk_length1),
    .length2           (walk_length2),
    .stride0           (walk_stride0),
    .stride1           (walk_stride1),
    .stride2           (walk_stride2),
    .plane_stride      (walk_plane_stride),
    .row_bytes         (walk_row_bytes),
    .last_row_bytes    (walk_last_row_bytes),
    .plane_bytes       (walk_plane_bytes),
    .emit_ready        (emit_ready),
    .piece_bytes       (piece_bytes),
    .piece_ends_block  (piece_ends_block),
    .piece_ends_packet (piece_ends_packet),
    .emit              (emit),
    .block_addr        (walk_block_addr),
    .block_offset      (walk_block_offset),
    .block_bytes       (walk_block_bytes),
    .position          (walk_position),
    .finish            (finish),
    .overrun           (overrun)
  );

endmodule
EOF

# Make the throwaway mutant: level 0 and level 1 strides swapped
sed -e "s/2'd0: stride = stride0;/2'd0: stride = stride1;/" \
    -e "s/2'd1: stride = stride1;/2'd1: stride = stride0;/" \
    rtl/reference/dtu_walk.sv > "$work/src/mutant/dtu_walk.sv"
if cmp -s rtl/reference/dtu_walk.sv "$work/src/mutant/dtu_walk.sv"; then
  say "the mutation found no stride select to swap" >&2
  exit 1
fi

# Fill in an equivalence job from the template
# make_job NAME GOLDEN CANDIDATE TOP HINTS WALL CLAIM
make_job() {
  local job
  job=$(< "$template")
  job=${job//@NAME@/$1}
  job=${job//@GOLDEN@/$2}
  job=${job//@CANDIDATE@/$3}
  job=${job//@TOP@/$4}
  job=${job//@HINTS@/$5}
  job=${job//@WALL@/$6}
  job=${job//@CLAIM@/$7}
  job=${job//@THREADS@/$threads}
  local libs=""
  for lib in "${cell_libs[@]}" "${macro_libs[@]}"; do
    libs+="${libs:+, }../lib/$(basename "$lib")"
  done
  job=${job//@LIBS@/$libs}
  printf '%s\n' "$job" > "$1.yaml"
}

# Run one equivalence job, keep its exit code and verdict
# check_job NAME
check_job() {
  local status=0
  say "equivalence job $1"
  eqcheck --config "$1.yaml" > "$1.out" 2>&1 || status=$?
  grep -h "Verdict\|PASS\|claim" "$1.out" | tail -2 | sed 's/^/  /'
  return "$status"
}

# Write the word level reference of a design: OUT TOP SOURCES
reference() {
  local out=$1 top=$2
  shift 2
  gatesyn ref --top "$top" "${lib_args[@]}" -o "$out" --findings "${out%.v}.findings" "$@" \
    > "${out%.v}.log" 2>&1 || { tail -20 "${out%.v}.log"; exit 1; }
}

# Synthesize the handler with each walk
handler_rtl=(rtl/common/*.sv)
for file in rtl/handler/*.sv; do
  [[ $(basename "$file") == dtu_walk.sv ]] || handler_rtl+=("$file")
done
for form in serial restructured; do
  walk=rtl/handler/dtu_walk.sv
  [[ $form == serial ]] && walk=rtl/reference/dtu_walk.sv
  gatesyn "$synth_script" form $form top dtu_handler out "$work/handler_$form" \
    rtl "${handler_rtl[*]} $walk" cells "${cell_libs[*]}" macros "${macro_libs[*]}" \
    sdc flow/constraints/dtu_handler.func.sdc threads "$threads" > "$work/handler_$form.log" 2>&1 \
    || { tail -20 "$work/handler_$form.log"; exit 1; }
  grep -h "FLOW-040" "$work/handler_$form.log" | sed 's/^/  /'
done

# Build the walk under its rules: references of both forms and the mutant,
# and a netlist of the restructured form
cd "$work/unit"
mkdir -p serial restructured restructured_rtl mutant
reference serial/ref.v walk_equiv_unit "$repo/rtl/reference/dtu_walk.sv" ../src/walk_equiv_unit.sv
reference restructured_rtl/ref.v walk_equiv_unit "$repo/rtl/handler/dtu_walk.sv" ../src/walk_equiv_unit.sv
reference mutant/ref.v walk_equiv_unit ../src/mutant/dtu_walk.sv ../src/walk_equiv_unit.sv
gatesyn "$synth_script" form restructured top walk_equiv_unit out "$work/unit/restructured" \
  rtl "$repo/rtl/handler/dtu_walk.sv $work/src/walk_equiv_unit.sv" cells "${cell_libs[*]}" \
  threads "$threads" > restructured/synth.log 2>&1 || { tail -20 restructured/synth.log; exit 1; }

# Compare the walk with the checker
reset_claim="registers: free
mode: reset
reset: {rst: 1}
reset_cycles: 2"
make_job synth restructured_rtl/ref.v restructured/netlist.v walk_equiv_unit restructured/stages 600 "mode: replace"
make_job unit serial/ref.v restructured/netlist.v walk_equiv_unit restructured/stages "$unit_wall" "$reset_claim"
make_job mutant mutant/ref.v restructured/netlist.v walk_equiv_unit restructured/stages "$unit_wall" "$reset_claim"
synth_status=0
check_job synth || synth_status=$?
unit_status=0
check_job unit || unit_status=$?
mutant_status=0
check_job mutant || mutant_status=$?

# Prove the walk by induction where the checker gives no answer
# The relation below is asserted, so the prover checks it like the outputs:
# both walks run together, hold the same state, and the restructured flags
# and sizes match what the serial form derives from its indices.
cd "$work/formal"
cp ../src/walk_equiv_unit.sv walk_equiv_unit.sv
sed 's/^module dtu_walk /module dtu_walk_serial /' "$repo/rtl/reference/dtu_walk.sv" > dtu_walk_serial.sv
sed 's/^module dtu_walk /module dtu_walk_serial /' ../src/mutant/dtu_walk.sv > dtu_walk_mutant.sv
sed -e 's/^module walk_equiv_unit /module walk_equiv_unit_serial /' -e 's/^  dtu_walk u_walk/  dtu_walk_serial u_walk/' \
  ../src/walk_equiv_unit.sv > walk_equiv_unit_serial.sv
sed -e 's/^  assign walk_start = start &.*/  assign walk_start = start;/' -e '/^                    & (entry_index2 < walk_count2);/d' \
  walk_equiv_unit.sv > walk_equiv_unit_any.sv
sed -e 's/^module walk_equiv_unit /module walk_equiv_unit_serial /' -e 's/^  dtu_walk u_walk/  dtu_walk_serial u_walk/' \
  walk_equiv_unit_any.sv > walk_equiv_unit_serial_any.sv

cat > walk_equiv_miter.sv << 'EOF'
// Walk miter, serial against restructured
module walk_equiv_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [47:0] base,
  input  logic [23:0] target_low,
  input  logic [31:0] entry_block,
  input  logic [31:0] entry_row,
  input  logic [15:0] entry_left,
  input  logic [11:0] entry_index0,
  input  logic [11:0] entry_index1,
  input  logic [11:0] entry_index2,
  input  logic [11:0] count0,
  input  logic [11:0] count1,
  input  logic [11:0] count2,
  input  logic [15:0] length0,
  input  logic [15:0] length1,
  input  logic [15:0] length2,
  input  logic [47:0] stride0,
  input  logic [47:0] stride1,
  input  logic [47:0] stride2,
  input  logic [47:0] plane_stride,
  input  logic [26:0] row_bytes,
  input  logic [26:0] last_row_bytes,
  input  logic [26:0] plane_bytes,
  input  logic        emit_ready,
  input  logic [6:0]  piece_bytes,
  input  logic        piece_ends_block,
  input  logic        piece_ends_packet
);

  // Hold reset in the first cycle; every other register powers up free
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (rst);
    end
  end

  // Drive both forms from the same inputs
  logic [105:0] out_serial;
  logic [105:0] out_restructured;

  walk_equiv_unit_serial u_serial (
    .clk, .rst, .start, .base, .target_low, .entry_block, .entry_row, .entry_left,
    .entry_index0, .entry_index1, .entry_index2, .count0, .count1, .count2,
    .length0, .length1, .length2, .stride0, .stride1, .stride2, .plane_stride,
    .row_bytes, .last_row_bytes, .plane_bytes, .emit_ready, .piece_bytes,
    .piece_ends_block, .piece_ends_packet,
    .emit         (out_serial[0]),
    .finish       (out_serial[1]),
    .overrun      (out_serial[2]),
    .block_addr   (out_serial[50:3]),
    .block_offset (out_serial[76:51]),
    .block_bytes  (out_serial[92:77]),
    .position     (out_serial[105:93])
  );

  walk_equiv_unit u_restructured (
    .clk, .rst, .start, .base, .target_low, .entry_block, .entry_row, .entry_left,
    .entry_index0, .entry_index1, .entry_index2, .count0, .count1, .count2,
    .length0, .length1, .length2, .stride0, .stride1, .stride2, .plane_stride,
    .row_bytes, .last_row_bytes, .plane_bytes, .emit_ready, .piece_bytes,
    .piece_ends_block, .piece_ends_packet,
    .emit         (out_restructured[0]),
    .finish       (out_restructured[1]),
    .overrun      (out_restructured[2]),
    .block_addr   (out_restructured[50:3]),
    .block_offset (out_restructured[76:51]),
    .block_bytes  (out_restructured[92:77]),
    .position     (out_restructured[105:93])
  );

  // Compare every output after the reset cycle
  always_comb begin
    if (!first) begin
      assert (out_serial == out_restructured);
    end
  end

`ifdef WALK_RELATION
  // Relate the two forms while a walk runs
  logic        busy;
  logic [11:0] held_count0;
  logic [11:0] held_count1;
  logic [11:0] held_count2;

  assign busy = u_serial.busy;
  assign held_count0 = u_restructured.walk_count0;
  assign held_count1 = u_restructured.walk_count1;
  assign held_count2 = u_restructured.walk_count2;

  always_comb begin
    if (!first) begin
      assert (u_serial.busy == u_restructured.busy);
      assert (u_serial.u_walk.active == u_serial.busy);
      assert (u_restructured.u_walk.active == u_restructured.busy);
      if (busy) begin
        assert (u_serial.copy_held == u_restructured.copy_held);
        assert (u_serial.u_walk.seeking == u_restructured.u_walk.seeking);
        assert (u_serial.u_walk.index0 == u_restructured.u_walk.index0);
        assert (u_serial.u_walk.index1 == u_restructured.u_walk.index1);
        assert (u_serial.u_walk.index2 == u_restructured.u_walk.index2);
        assert (u_serial.u_walk.block_addr == u_restructured.u_walk.block_addr);
        assert (u_serial.u_walk.row_addr == u_restructured.u_walk.row_addr);
        assert (u_serial.u_walk.block_offset == u_restructured.u_walk.block_offset);
        assert (u_serial.u_walk.position == u_restructured.u_walk.position);
        assert (u_restructured.u_walk.index0 < held_count0);
        assert (u_restructured.u_walk.index1 < held_count1);
        assert (u_restructured.u_walk.index2 < held_count2);
        assert (u_restructured.u_walk.last0 == (u_restructured.u_walk.index0 == held_count0 - 12'd1));
        assert (u_restructured.u_walk.last1 == (u_restructured.u_walk.index1 == held_count1 - 12'd1));
        assert (u_restructured.u_walk.last2 == (u_restructured.u_walk.index2 == held_count2 - 12'd1));
        assert (u_restructured.u_walk.first0 == (u_restructured.u_walk.index0 == 12'd0));
        assert (u_restructured.u_walk.first1 == (u_restructured.u_walk.index1 == 12'd0));
        assert (u_restructured.u_walk.block_bytes == u_serial.u_walk.block_bytes);
        assert (u_restructured.u_walk.row_span == u_serial.u_walk.row_span);
      end
    end
  end
`endif

endmodule
EOF

# Write a prover job: NAME MODE DEPTH SERIAL_WALK SERIAL_UNIT UNIT DEFINES
write_sby() {
  cat > "$1.sby" << EOF
[options]
mode $2
depth $3

[engines]
smtbmc z3

[script]
read_slang $7 $4 $5 dtu_walk.sv $6 walk_equiv_miter.sv --top walk_equiv_miter
prep -top walk_equiv_miter

[files]
$work/formal/$4
$work/formal/$5
$repo/rtl/handler/dtu_walk.sv
$work/formal/$6
$work/formal/walk_equiv_miter.sv
EOF
}

# Run one prover job, keep its exit code and summary
prove() {
  local status=0
  say "prover job $1"
  sby -f "$1.sby" > "$1.out" 2>&1 || status=$?
  grep -h "summary: \(successful\|engine_0\|  failed\)\|DONE" "$1.out" | sed 's/^.*summary: /  /; s/^.*DONE/  DONE/'
  return "$status"
}

write_sby proof prove 3 dtu_walk_serial.sv walk_equiv_unit_serial.sv walk_equiv_unit.sv -DWALK_RELATION
write_sby mutant bmc 12 dtu_walk_mutant.sv walk_equiv_unit_serial.sv walk_equiv_unit.sv ""
write_sby any_entry bmc 12 dtu_walk_serial.sv walk_equiv_unit_serial_any.sv walk_equiv_unit_any.sv ""
proof_status=0
prove proof || proof_status=$?
bmc_mutant_status=0
prove mutant || bmc_mutant_status=$?
any_entry_status=0
prove any_entry || any_entry_status=$?

# Compare the whole handler, on request
# Both forms sit in the same shell, which drops a first beat while the
# previous packet is open, as the top never sends one.
handler_status=none
if [[ $run_handler == 1 ]]; then
  mkdir -p "$work/handler/serial"
  cat > "$work/src/walk_equiv_env.sv" << 'EOF'
// Handler under the top's packet rule
module walk_equiv_env (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         pkt_valid,
  input  logic         pkt_first,
  input  logic         pkt_last,
  input  logic [511:0] pkt_data,
  input  logic [4:0]   pkt_msg,
  input  logic [2:0]   pkt_slot,
  input  logic [31:0]  pkt_offset,
  input  logic [12:0]  pkt_length,
  input  logic [47:0]  pkt_base,
  output logic         pkt_done,
  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  output logic         fill_done,
  input  logic         cfg_valid,
  input  logic [2:0]   cfg_slot,
  input  logic [3:0]   cfg_field,
  input  logic [47:0]  cfg_value,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [47:0]  req_addr,
  output logic [511:0] req_data,
  output logic [63:0]  req_be,
  output logic [4:0]   req_msg,
  output logic         err_valid,
  output logic [2:0]   err_code,
  output logic [4:0]   err_msg
);

  // Drop a first beat while the previous packet is open
  logic open;
  logic beat_valid;

  assign beat_valid = pkt_valid & ~(pkt_first & open & ~pkt_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else begin
      open <= (open & ~pkt_done) | (beat_valid & pkt_first);
    end
  end

  dtu_handler u_handler (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .pkt_valid  (beat_valid),
    .pkt_first  (pkt_first),
    .pkt_last   (pkt_last),
    .pkt_data   (pkt_data),
    .pkt_msg    (pkt_msg),
    .pkt_slot   (pkt_slot),
    .pkt_offset (pkt_offset),
    .pkt_length (pkt_length),
    .pkt_base   (pkt_base),
    .pkt_done   (pkt_done),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .fill_done  (fill_done),
    .cfg_valid  (cfg_valid),
    .cfg_slot   (cfg_slot),
    .cfg_field  (cfg_field),
    .cfg_value  (cfg_value),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_addr   (req_addr),
    .req_data   (req_data),
    .req_be     (req_be),
    .req_msg    (req_msg),
    .err_valid  (err_valid),
    .err_code   (err_code),
    .err_msg    (err_msg)
  );

endmodule
EOF
  cd "$repo"
  gatesyn "$synth_script" form restructured top walk_equiv_env out "$work/handler/restructured" \
    rtl "${handler_rtl[*]} rtl/handler/dtu_walk.sv $work/src/walk_equiv_env.sv" cells "${cell_libs[*]}" \
    macros "${macro_libs[*]}" sdc flow/constraints/dtu_handler.func.sdc threads "$threads" \
    > "$work/handler/synth.log" 2>&1 || { tail -20 "$work/handler/synth.log"; exit 1; }
  reference "$work/handler/serial/ref.v" walk_equiv_env "${handler_rtl[@]}" rtl/reference/dtu_walk.sv \
    "$work/src/walk_equiv_env.sv"
  cd "$work/handler"
  make_job handler serial/ref.v restructured/netlist.v walk_equiv_env restructured/stages "$handler_wall" \
    "registers: free
mode: reset
reset: {rst_n: 0}
reset_cycles: 4
constants: {scan_en: 0, test_mode: 0}"
  handler_status=0
  check_job handler || handler_status=$?

  # Show why the checker stopped short
  if [[ $handler_status == 2 ]]; then
    grep -h -o "registers without partner (none found): .*" handler.out | tail -1 | sed 's/^/  /'
  elif [[ $handler_status == 1 ]]; then
    say "waves of the difference in $work/handler/handler.vcd"
  fi
fi

# Report the walk step slack of both forms
slack_of() {
  sed -n '1s/.*slack //p' "$1"
}
start_of() {
  sed -n '2s/^Startpoint \([^ ,]*\).*/\1/p' "$1"
}
end_of() {
  sed -n '1s/^Endpoint \([^ ,]*\).*/\1/p' "$1"
}
echo
say "walk step setup slack at 1250 ps, slow corner RVT, ideal clock, wires estimated"
printf '  %-13s %-28s %10s  %s\n' form paths "slack, ps" "worst path"
for form in serial restructured; do
  dir=$work/handler_$form
  printf '  %-13s %-28s %10s  %s -> %s\n' $form "all into the addresses" "$(slack_of "$dir/walk_all.txt")" \
    "$(start_of "$dir/walk_all.txt")" "$(end_of "$dir/walk_all.txt")"
  printf '  %-13s %-28s %10s  %s -> %s\n' $form "step, entry load left out" "$(slack_of "$dir/walk_step.txt")" \
    "$(start_of "$dir/walk_step.txt")" "$(end_of "$dir/walk_step.txt")"
done

# Say what was shown
verdict() {
  case $1 in
    0) echo "pass" ;;
    1) echo "differ" ;;
    2) echo "no answer" ;;
    none) echo "not run" ;;
    *) echo "error $1" ;;
  esac
}
found() {
  case $1 in
    0) echo "no difference" ;;
    2) echo "differ" ;;
    *) echo "error $1" ;;
  esac
}
echo
say "results"
echo "  restructured walk netlist against its RTL, checker, mode replace:    $(verdict $synth_status)"
echo "  serial RTL against restructured netlist, checker, mode reset:        $(verdict $unit_status)"
echo "  mutant serial RTL against restructured netlist, checker:             $(verdict $mutant_status)"
echo "  serial RTL against restructured RTL, induction with the relation:    $([[ $proof_status == 0 ]] && echo pass || echo "fail ($proof_status)")"
echo "  mutant serial RTL against restructured RTL, 12 cycles from reset:    $(found $bmc_mutant_status)"
echo "  any entry (indices not checked), 12 cycles from reset:               $(found $any_entry_status)"
echo "  whole handler, serial RTL against restructured netlist, checker:     $(verdict $handler_status)"
echo "  run time $(( $(date +%s) - started )) s"
echo

walk_proved=0
if [[ $proof_status == 0 && $synth_status == 0 ]]; then
  walk_proved=1
fi
can_fail=0
if [[ $mutant_status == 1 && $bmc_mutant_status == 2 ]]; then
  can_fail=1
fi

if [[ $walk_proved == 1 && $can_fail == 1 ]]; then
  say "PROVED: at the ports of the walk, under the handler's rules (slot copy held while a walk runs,"
  say "  block, offset, size and position read only while it runs, entry indices below the counts),"
  say "  the serial walk RTL and the restructured walk RTL give the same outputs in every cycle after"
  say "  one reset cycle, from any power-up; every power-up of the restructured netlist acts as one of"
  say "  its RTL (mode replace)."
  say "  The mutant was told apart, so the comparison can fail."
  # Exit 2 when the handler was asked for and the checker gave no answer,
  # 1 when it found a difference or could not run, so that a caller of
  # --handler never takes the walk proof alone for the handler's.
  case $handler_status in
    none)
      say "NOT RUN: the whole handler at its ports (--handler not given)."
      exit 0
      ;;
    0)
      say "PROVED: the whole handler, in the packet rule shell, serial RTL against restructured netlist."
      exit 0
      ;;
    2)
      say "NOT PROVED: the whole handler at its ports (no answer)." >&2
      exit 2
      ;;
    *)
      say "FAILED: the whole handler at its ports ($(verdict $handler_status))." >&2
      exit 1
      ;;
  esac
fi
if [[ $walk_proved == 1 ]]; then
  say "FAILED: the proof passed but the mutant was not told apart, so the comparison proves nothing" >&2
else
  say "FAILED: the walk forms were not proved equal" >&2
fi
exit 1

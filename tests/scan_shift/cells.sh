#!/usr/bin/env bash
# Cell models for the scan shift simulation
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: tests/scan_shift/cells.sh DIR" >&2
  exit 2
fi

# Copy the kit's cell models once for each threshold flavour
# The flops and latches get a 50 ps clock-to-output delay in the copy,
# because the clock tree is simulated without delay and a flop behind a
# deeper branch could otherwise take the new value of its neighbour.
kit=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
cells=$1
rm -rf "$cells"
mkdir -p "$cells"
for flavour in R L SL; do
  flavour_name=${flavour}VT
  for model in "$kit"/asap7sc7p5t_*_RVT_TT_*.v "$kit"/empty.v; do
    name=$(basename "$model" .v | sed -e "s/RVT/$flavour_name/" -e "s/^empty\$/empty_$flavour_name/")
    {
      echo '`timescale 1ns/10ps'
      sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
        -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' "$model"
    } > "$cells/$name.v"
  done
done
echo "scan_shift: $(ls "$cells" | wc -l) cell model files for RVT, LVT and SLVT in $cells"

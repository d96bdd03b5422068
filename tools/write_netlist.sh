#!/usr/bin/env bash
# Netlist export from a layout database
set -euo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: tools/write_netlist.sh ODB NETLIST" >&2
  exit 64
fi
odb=$(realpath "$1")
netlist=$(realpath -m "$2")
mkdir -p "$(dirname "$netlist")"
script=$(dirname "$netlist")/write_netlist.tcl
log=$(dirname "$netlist")/write_netlist.log

# Write the script next to the netlist
cat > "$script" << 'TCL'
read_db $::env(EXPORT_ODB)
write_verilog $::env(EXPORT_NETLIST)
TCL

# Export
echo "write_netlist: $odb -> $netlist"
if ! EXPORT_ODB=$odb EXPORT_NETLIST=$netlist laypnr -exit -no_splash -no_init "$script" > "$log" 2>&1; then
  tail -n 20 "$log"
  echo "write_netlist: the router could not write the netlist, see $log"
  exit 1
fi
echo "write_netlist: $(grep -c ';' "$netlist") statements written"

#!/bin/bash
set -euo pipefail
database=$(realpath "$1")
netlist=$(realpath "$2")
work=$(realpath -m "$3")

rm -rf "$work"
mkdir -p "$work"

# PLACED NETLIST, WITHOUT TAPS
cat > "$work/write_netlist.tcl" <<TCL
read_db $database
write_verilog -remove_cells {TAPCELL*} $work/placed.v
TCL
/usr/local/bin/laypnr -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1

# PROOF
exec "$(dirname "$0")/equiv_netlists.sh" "$work/placed.v" "$netlist" "$work/proof"

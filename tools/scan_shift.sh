#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 NETLIST|LAYOUT.odb CHAINS [MODEL ...]" >&2
  exit 2
fi

netlist=$(realpath "$1")
chains=$(realpath "$2")
shift 2
extra=()
for model in "$@"; do
  extra+=("$(realpath "$model")")
done
root=$(cd "$(dirname "$0")/.." && pwd)
work=${SCAN_SHIFT_DIR:-$root/build/scan/shift}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# NETLIST FROM A LAYOUT
if [[ $netlist == *.odb ]]; then
  printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$work/stitched.v" > "$work/write_netlist.tcl"
  ${ROUTER_EXE:-laypnr} -exit -no_init -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log"
  netlist=$work/stitched.v
fi

# CELL MODELS
# The kit has behavioural models for RVT only, so every other Vt gets a renamed copy,
# primitives included. The simulator must see a primitive before its first use, and the
# kit's files define each one only once between them, so each Vt's files go into one.
# Register outputs get 50 ps of delay, because without delays a register behind more
# clock buffers or a clock gate would capture its neighbour's new value.
models=()
for vt in $(grep -o '_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//'); do
  cells="$work/cells_$vt.v"
  cat "$kit"/asap7sc7p5t_{INVBUF,AO,OA,SEQ,SIMPLE}_RVT_TT_*.v "$kit"/empty.v \
    | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e "s/altos_/altos_${vt}_/g" \
      -e "s/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.05 (\2, \3);/" > "$cells"
  models+=("$cells")
done

# SIMULATION
# SCAN_BLOCK names the block's module where it is not mbc.
defines=()
[ -n "${SCAN_BLOCK:-}" ] && defines=("+define+SCAN_BLOCK=$SCAN_BLOCK")
cd "$work"
poppy sim -nospecify --timescale 1ns/1ps --threads 1 --top scan_shift_tb "${defines[@]}" \
  "${models[@]}" "${extra[@]}" \
  "$root/tests/scan/scan_shift_tb.sv" "$netlist" "+chains=$chains"

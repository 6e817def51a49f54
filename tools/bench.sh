#!/usr/bin/env bash
# tools/bench.sh ROOT TOP LOG PLUSARG...
# Runs one test of a bench in the simulator, from ROOT (the project or a patched copy of its
# sources), and passes only on a clean exit whose last bench line is BENCH PASS.
set -uo pipefail

root=$1 top=$2 log=$3
shift 3
mkdir -p "$(dirname "$log")"
log=$(realpath "$log")
cd "$root" || exit 1

checks=()
[ -f tb/mbc_gate_rule.sv ] && checks=(tb/mbc_gate_rule.sv)
poppy sim --timescale 1ns/1ps --threads 1 --seed 1 --top "$top" -f rtl/files.f tb/models/*.sv \
  tb/mbc_tb_source.sv tb/mbc_tb_halo_source.sv tb/mbc_tb_sink.sv tb/mbc_tb_halo_sink.sv tb/mbc_tb_ring.sv \
  "${checks[@]}" -Itb "tb/$top.sv" "$@" > "$log" 2>&1
status=$?
last=$(grep -h -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E '^BENCH FAIL' "$log"; then
  echo "PASS"
  exit 0
fi
reason=$(grep -h -m 1 -E '^BENCH FAIL|ERROR|[Ee]rror' "$log" | cut -c1-160)
echo "FAIL ${reason:-exit $status, no BENCH line}"
exit 1

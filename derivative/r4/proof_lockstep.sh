#!/usr/bin/env bash
set -uo pipefail

out=$(realpath -m "${1:-build/r4lockstep}")
source_root=${2:-build/r4/source}
runner=$(realpath "${BENCH_RUN:-tools/bench.sh}")

# ROOT
# The runner takes a root with rtl/files.f and tb/. The copies' modules get the mutant's name as
# a prefix, so both designs elaborate side by side.
rm -rf "$out"
mkdir -p "$out/rtl" "$out/tb" "$out/logs"
cp "$source_root"/rtl/*.sv "$out/rtl/"
cp -r "$source_root"/tb/models "$out/tb/"
cp "$source_root"/tb/mbc_tb_source.sv "$source_root"/tb/mbc_tb_halo_source.sv "$source_root"/tb/mbc_tb_sink.sv \
  "$source_root"/tb/mbc_tb_halo_sink.sv "$source_root"/tb/mbc_tb_ring.sv "$out/tb/"
cp derivative/r4/proof_lockstep.sv "$out/tb/mbc_lockstep_tb.sv"
sed 's#.*/#rtl/#' "$source_root"/rtl/files_r4.f > "$out/rtl/files.f"

modules=$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' "$source_root"/rtl/*.sv | sort -u)
for mutant in p95 b107; do
  mkdir -p "$out/rtl/$mutant"
  cp "$source_root"/rtl/*.sv "$out/rtl/$mutant/"
  for module in $modules; do
    sed -i -E "s/\b$module\b/${mutant}_$module/g" "$out/rtl/$mutant"/*.sv
  done
  sed "s#.*/#rtl/$mutant/#" "$source_root"/rtl/files_r4.f >> "$out/rtl/files.f"
done

# MUTATIONS
# Pair 95 drops reading from the scheduler's idle. Block 107 inverts the Q of bit 2 of reference
# B's west part count, which every reader of the register then sees.
python3 - "$out/rtl" <<'PYTHON' || exit 1
import pathlib, sys
rtl = pathlib.Path(sys.argv[1])
changes = {
    "p95/mbc_sched.sv": [("stage3_valid || reading);", "stage3_valid || 1'b0);")],
    "b107/mbc_writer.sv": [
        ("  logic [1:0][3:0][5:0] part_done;\n",
         "  logic [1:0][3:0][5:0] part_done;\n  logic [1:0][3:0][5:0] part_seen;\n"
         "  assign part_seen = part_done ^ (48'd1 << 32);\n"),
        ("if (part_done[r][k] == complete[r])", "if (part_seen[r][k] == complete[r])"),
        ("part_done[r][k] <= part_done[r][k] + 6'd1;", "part_done[r][k] <= part_seen[r][k] + 6'd1;"),
    ],
}
for name, edits in changes.items():
    path = rtl / name
    text = path.read_text()
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"{name}: expected exactly one '{old.strip()}'")
        text = text.replace(old, new)
    path.write_text(text)
PYTHON

# RUNS
# Mutant, name and options. Pair 95's runs let a working edge bit fall at a vector sof while the
# neighbour on that side sends a frame one or two ahead of the lock, so a restart follows. The early runs break
# the halo link rule on purpose and show where the mutant starts to act. Block 107's west_ahead
# runs hold the east neighbour at each frame start and the west one before band row 4 or 6, so
# the west count leads the completed rows by exactly 4 when the east part catches up.
runs=()
for side in east west; do
  edges=$([ $side = east ] && echo 2 || echo 1)
  for frame in 1 2; do
    for ahead in 1 2; do
      for seed in 1 2 3; do
        runs+=("p95 fall_${side}_${frame}_${ahead}_$seed +frames=5 +seed=$seed +edge_start=$edges +edge_later=0 +edge_frame=$frame +${side}_from=$ahead")
      done
    done
  done
done
runs+=("p95 early_east_2 +frames=3 +seed=1 +edge_start=2 +edge_later=0 +edge_frame=1 +east_from=1 +early_east=2")
runs+=("p95 early_east_3 +frames=3 +seed=1 +edge_start=2 +edge_later=0 +edge_frame=1 +east_from=1 +early_east=3")
differ_expected=early_east_3
for seed in $(seq 1 24); do
  runs+=("b107 random_$seed +frames=6 +seed=$seed +hold_b=$(( (seed % 4) * 1500 )) +halo_burst=$(( seed % 2 ))")
done
for row in 4 6; do
  for seed in 1 2 3; do
    runs+=("b107 west_ahead_${row}_$seed +frames=4 +seed=$seed +west_hold_row=$row +west_hold=8000 +east_hold=6000")
  done
done
for seed in 1 2 3 4 5 6; do
  runs+=("b107 west_restart_$seed +frames=5 +seed=$seed +edge_start=1 +edge_later=0 +edge_frame=1 +west_from=1 +hold_b=2000")
  runs+=("b107 west_lock_fid_$seed +frames=6 +seed=$seed +edge_start=1 +edge_later=0 +edge_frame=4 +west_from=4")
done

rm -f "$out/lockstep.txt"
failed=0
unexpected=0
for run in "${runs[@]}"; do
  read -r mutant name options <<< "$run"
  log="$out/logs/$mutant-$name.log"
  # shellcheck disable=SC2086
  result=$("$runner" "$out" mbc_lockstep_tb "$log" +define+MUTANT=$mutant $options)
  [ "${result%% *}" = PASS ] || failed=$((failed + 1))
  if [ "${result%% *}" = PASS ] && [ "$name" = "$differ_expected" ] \
     || [ "${result%% *}" != PASS ] && [ "$name" != "$differ_expected" ]; then
    unexpected=$((unexpected + 1))
  fi
  ending=$(grep -h -m 1 -E '^streams (done|stopped)' "$log" | cut -d';' -f1)
  apart=$(grep -h -m 1 -o 'counts apart in [0-9]* cycles' "$log")
  printf '%-5s %-22s %-6s %s; %s\n' "$mutant" "$name" "${result%% *}" "$ending" "$apart" | tee -a "$out/lockstep.txt"
done
echo "$failed of ${#runs[@]} runs differ, $unexpected against expectation (only $differ_expected may differ)"
[ "$unexpected" -eq 0 ]

#!/usr/bin/env bash
# Builds the testbench on the RTL with the simulator and runs every entry of design.json, or the runs that BENCH_RUNS
# lists (separated by semicolons), with the design at BENCH_BANKS banks when set; exits 1 on any failure.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench}
threads=${BENCH_THREADS:-4}
mkdir -p "$out/logs"

mapfile -t files < <(python3 -c 'import json; d=json.load(open("design.json")); print("\n".join(d["files"]+d["bench"]["files"]))')
if [ -n "${BENCH_RUNS:-}" ]; then
  IFS=';' read -ra runs <<< "$BENCH_RUNS"
else
  mapfile -t runs < <(python3 -c 'import json; d=json.load(open("design.json")); print("\n".join(d["bench"]["plusargs"]))')
fi
period=$(python3 -c 'import json; d=json.load(open("design.json")); print(d["clocks"][0]["period_ns"])')

# Another bank count reaches the design through the bench's parameter
banks=()
[ -z "${BENCH_BANKS:-}" ] || banks=(+define+BENCH_BANK_PARAMETER -GNUM_BANKS="$BENCH_BANKS")

# Build
[ -n "${BENCH_SKIP_BUILD:-}" ] || verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module mxiq_tb \
  "${banks[@]}" tb/kit_cells.sv models/fakeram7_64x256.sv models/fakeregfile_32x46.sv "${files[@]}" \
  -Mdir "$out/obj" -o mxiq_tb > "$out/build.log" 2>&1 || { grep -m5 -A3 "%Error" "$out/build.log"; echo "bench build failed"; exit 1; }

# Runs
passed=0
failed=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/+//g; s/ /,/g')
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/mxiq_tb" $args +period_ns="$period" > "$out/logs/$name.log" 2>&1
  rc=$?
  last=$(grep -v "^- \|^$" "$out/logs/$name.log" | tail -1)
  if [ $rc -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$out/logs/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name $(grep -h '^FIGURE' "$out/logs/$name.log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL $name rc=$rc: $(grep -m1 'BENCH FAIL\|Error' "$out/logs/$name.log")"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/bash
# usage: tests/table_both/run.sh OUT_DIR [RTL_DIR]
# Exit status 1 is a failed sub-case, 2 a check that could not run.
set -u
out=$1
rtl_dir=${2:-rtl}
rm -rf "$out"
mkdir -p "$out"

# design and the kit's SRAM models
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for need in "$rtl_dir" "$kit"; do
  if [ ! -d "$need" ]; then
    echo "table_both: $need not found"
    exit 2
  fi
done
for tool in verilator timeout python3; do
  if ! command -v $tool > /dev/null; then
    echo "table_both: $tool is not on PATH"
    exit 2
  fi
done
rtl=$(python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[1], os.path.relpath(name, "rtl")) for name in json.load(open("design.json"))["files"]))' "$rtl_dir")
models=()
for master in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  models+=("$kit/$master.v")
done
models+=("$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
models+=("$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for need in $rtl "${models[@]}"; do
  if [ ! -f "$need" ]; then
    echo "table_both: $need not found"
    exit 2
  fi
done

jobs=${BENCH_JOBS:-4}
for entries in 16 48; do
  obj=$out/entries_$entries
  verilator --cc --exe --main --timing --build -j "$jobs" --top-module table_both_tb -Mdir "$obj" \
    --timescale 1ns/1ps --x-initial unique -DFUNCTIONAL -DUNIT_DELAY= -GREQ_ENTRIES="$entries" \
    --output-split-cfuncs 1000 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    tests/upset/sg13g2_slgcp_1.sv tests/upset/sg13g2_ties.sv "${models[@]}" $rtl tests/table_both/table_both_tb.sv \
    > "$obj.compile.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$obj/Vtable_both_tb" ]; then
    grep -E '%Error|error:' "$obj.compile.log" | head -10
    echo "table_both: the testbench did not build for $entries entries"
    exit 2
  fi
done

# Every start is a run of its own, from reset, and the runs go side by
# side. The rate runs take both entry counts, and the liveness runs take 48
# entries with a 300-cycle round trip.
runs=()
for entries in 16 48; do
  for delay in -4 0 4; do
    for start in 0 1 2 3; do
      runs+=("$entries rate_${entries}_${start}_$delay +start=$start +read_delay=$delay")
    done
  done
done
for delay in -4 0 4; do
  for start in 0 1 2 3; do
    runs+=("48 live_${start}_$delay +start=$start +read_delay=$delay +live")
  done
done
# write beats at half rate, so that writes wait for their beats in the table
for entries in 16 48; do
  for start in 0 1 2 3; do
    runs+=("$entries slow_${entries}_$start +start=$start +read_delay=0 +beat_period=2")
  done
done

mkdir -p "$out/runs"
for run in "${runs[@]}"; do
  read -r entries name args <<< "$run"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  timeout 120 "$out/entries_$entries/Vtable_both_tb" $args > "$out/runs/$name.log" 2>&1 &
done
wait

passed=0
failed=0
missing=0
for run in "${runs[@]}"; do
  read -r entries name args <<< "$run"
  log=$out/runs/$name.log
  grep -vE '^- |\$finish' "$log"
  verdict=$(grep -E "^table_both, $entries entries, .*: [0-9]+ passed, [0-9]+ failed$" "$log")
  if [ -z "$verdict" ]; then
    echo "table_both: the run $name ($args) did not finish"
    missing=$((missing + 1))
    continue
  fi
  counts=${verdict##*: }
  passed=$((passed + ${counts%% passed*}))
  count_failed=${counts##*, }
  failed=$((failed + ${count_failed%% failed}))
done

if [ "$missing" -gt 0 ]; then
  echo "table_both: $missing of ${#runs[@]} runs gave no verdict"
  exit 2
fi
echo "table_both: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && exit 0 || exit 1

#!/bin/bash
# usage: tests/read_rate/run.sh OUT_DIR [RTL_DIR]
# Exit status 1 is a failed sub-case, 2 a check that could not run.
# A single round trip is measured, and not judged, with
#   OUT_DIR/entries_N/Vread_rate_tb +round_trip=R
set -u
out=$1
rtl_dir=${2:-rtl}
rm -rf "$out"
mkdir -p "$out"

# design and the kit's SRAM models
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for need in "$rtl_dir" "$kit"; do
  if [ ! -d "$need" ]; then
    echo "read_rate: $need not found"
    exit 2
  fi
done
for tool in verilator timeout python3; do
  if ! command -v $tool > /dev/null; then
    echo "read_rate: $tool is not on PATH"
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
    echo "read_rate: $need not found"
    exit 2
  fi
done

passed=0
failed=0
for entries in 16 48; do
  obj=$out/entries_$entries
  verilator --cc --exe --main --timing --build -j "${BENCH_JOBS:-4}" --top-module read_rate_tb -Mdir "$obj" \
    --timescale 1ns/1ps --x-initial unique -DFUNCTIONAL -DUNIT_DELAY= -GREQ_ENTRIES="$entries" \
    --output-split-cfuncs 1000 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    tests/upset/sg13g2_slgcp_1.sv tests/upset/sg13g2_ties.sv "${models[@]}" $rtl tests/read_rate/read_rate_tb.sv \
    > "$obj.compile.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$obj/Vread_rate_tb" ]; then
    grep -E '%Error|error:' "$obj.compile.log" | head -10
    echo "read_rate: the testbench did not build for $entries entries"
    exit 2
  fi

  timeout 300 "$obj/Vread_rate_tb" > "$obj.log" 2>&1
  grep -vE '^- |\$finish' "$obj.log"
  verdict=$(grep -E "^read_rate, $entries entries: [0-9]+ passed, [0-9]+ failed$" "$obj.log")
  if [ -z "$verdict" ]; then
    echo "read_rate: the simulation for $entries entries did not finish"
    exit 2
  fi
  counts=${verdict##*: }
  passed=$((passed + ${counts%% passed*}))
  count_failed=${counts##*, }
  failed=$((failed + ${count_failed%% failed}))
done

echo "read_rate: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && exit 0 || exit 1

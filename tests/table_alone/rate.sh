#!/bin/bash
# usage: tests/table_alone/rate.sh OUT_DIR [RTL_DIR]
# The figures are not judged. Exit status 2 is a run that gave no figure.
set -u
out=$1
rtl_dir=${2:-rtl}
rm -rf "$out"
mkdir -p "$out"

# design and the kit's SRAM models
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for need in "$rtl_dir" "$kit"; do
  if [ ! -d "$need" ]; then
    echo "rate: $need not found"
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

# one run, which prints its line and leaves the beats and the window in $result
run_trip() {
  local line
  line=$(timeout 120 "$1" +round_trip="$2" 2>&1 | grep '^rate')
  echo "$line"
  result=$(echo "$line" | sed -n 's/.*: \([0-9]*\) beats in \([0-9]*\) cycles.*/\1 \2/p')
  if [ -z "$result" ]; then
    echo "rate: no figure for round trip $2"
    exit 2
  fi
}

full_rate() {
  run_trip "$1" "$2"
  [ "${result% *}" = "${result#* }" ]
}

for entries in 16 48; do
  obj=$out/entries_$entries
  verilator --cc --exe --main --timing --build -j "${BENCH_JOBS:-4}" --top-module table_alone_tb -Mdir "$obj" \
    --timescale 1ns/1ps --x-initial unique -DFUNCTIONAL -DUNIT_DELAY= -GREQ_ENTRIES="$entries" \
    --output-split-cfuncs 1000 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    tests/upset/sg13g2_slgcp_1.sv tests/upset/sg13g2_ties.sv "${models[@]}" $rtl tests/table_alone/table_alone_tb.sv \
    > "$obj.compile.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$obj/Vtable_alone_tb" ]; then
    grep -E '%Error|error:' "$obj.compile.log" | head -10
    echo "rate: the testbench did not build for $entries entries"
    exit 2
  fi
  bench=$obj/Vtable_alone_tb

  # largest round trip at full rate, by bisection between 8 and 600 cycles
  low=8
  high=600
  if ! full_rate "$bench" $low; then
    echo "rate, $entries entries: below full rate already at round trip $low"
    continue
  fi
  if full_rate "$bench" $high; then
    echo "rate, $entries entries: full rate still at round trip $high"
    continue
  fi
  while [ $((high - low)) -gt 1 ]; do
    middle=$(((low + high) / 2))
    if full_rate "$bench" $middle; then
      low=$middle
    else
      high=$middle
    fi
  done
  echo "rate, $entries entries: full rate up to a round trip of $low cycles"
  if [ "$entries" -eq 48 ]; then
    run_trip "$bench" 300
  fi
done

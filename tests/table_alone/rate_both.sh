#!/bin/bash
# usage: tests/table_alone/rate_both.sh OUT_DIR [RTL_DIR]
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
    echo "rate_both: $need not found"
    exit 2
  fi
done
if ! command -v verilator > /dev/null; then
  echo "rate_both: verilator is not on PATH"
  exit 2
fi
rtl=$(python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[1], os.path.relpath(name, "rtl")) for name in json.load(open("design.json"))["files"]))' "$rtl_dir")
models=()
for master in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  models+=("$kit/$master.v")
done
models+=("$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
models+=("$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# Each round trip is run with both ports starting in an even and in an odd
# cycle, because the share of the table that reads settle at follows that
# start.
delays="0 1"

# one run, which leaves "reads writes window" in $result
run_trip() {
  local bench=$1 trip=$2 delay=$3 log
  log=$(timeout 120 "$bench" +both_round_trip="$trip" +start_delay="$delay" 2>&1)
  echo "$log" | grep '^rate' >> "$obj.runs.log"
  echo "$log" | grep '^rate:'
  result=$(echo "$log" | sed -n 's/^rate both.*: \([0-9]*\) read and \([0-9]*\) write beats in \([0-9]*\) cycles.*/\1 \2 \3/p')
  if [ -z "$result" ]; then
    echo "rate_both: no figure for round trip $trip, start delay $delay"
    exit 2
  fi
}

scan() {
  local entries=$1 first=$2 last=$3 step=$4
  local trip delay reads writes window row
  local -A largest dropped late
  obj=$out/entries_$entries
  verilator --cc --exe --main --timing --build -j "${BENCH_JOBS:-4}" --top-module table_alone_tb -Mdir "$obj" \
    --timescale 1ns/1ps --x-initial unique -DFUNCTIONAL -DUNIT_DELAY= -GREQ_ENTRIES="$entries" \
    --output-split-cfuncs 1000 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    tests/upset/sg13g2_slgcp_1.sv tests/upset/sg13g2_ties.sv "${models[@]}" $rtl tests/table_alone/table_alone_tb.sv \
    > "$obj.compile.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$obj/Vtable_alone_tb" ]; then
    grep -E '%Error|error:' "$obj.compile.log" | head -10
    echo "rate_both: the testbench did not build for $entries entries"
    exit 2
  fi

  # table of read and write beats a cycle, cut rather than rounded so that
  # 1.000 is a beat in every cycle of the window
  echo "rate_both, $entries entries: round trip, then read and write beats a cycle for start delays $delays"
  for delay in $delays; do
    largest[$delay]=none
    dropped[$delay]=0
    late[$delay]=0
  done
  for trip in $(seq "$first" "$step" "$last"); do
    row=$(printf '%4d' "$trip")
    for delay in $delays; do
      run_trip "$obj/Vtable_alone_tb" "$trip" "$delay"
      read -r reads writes window <<< "$result"
      row+=$(awk -v r="$reads" -v w="$writes" -v n="$window" 'BEGIN { printf "   %.3f %.3f", int(1000 * r / n) / 1000, int(1000 * w / n) / 1000 }')
      if [ "$reads" -eq "$window" ] && [ "$writes" -eq "$window" ]; then
        largest[$delay]=$trip
        if [ "${dropped[$delay]}" -eq 1 ]; then
          late[$delay]=1
        fi
      else
        dropped[$delay]=1
      fi
    done
    echo "$row"
  done

  # largest round trip at full rate in both directions
  for delay in $delays; do
    row="rate_both, $entries entries, start delay $delay: both at full rate up to round trip ${largest[$delay]} of $first to $last"
    if [ "${late[$delay]}" -eq 1 ]; then
      row+=", not monotone"
    fi
    echo "$row"
  done
}

scan 16 48 128 1
scan 48 150 260 2

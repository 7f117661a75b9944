#!/bin/bash
# usage: tests/core_reset_write/run.sh OUT_DIR [CASE]
# Exit status 1 is a failed bench run, 2 a check that could not run.
set -u
out=$1
case_file=${2:-}
rm -rf "$out"
mkdir -p "$out"

# a copy of the RTL, which a case patches
cp -r rtl "$out/rtl"
expect=
if [ -n "$case_file" ]; then
  if [ ! -f "$case_file" ]; then
    echo "core_reset_write: $case_file not found"
    exit 2
  fi
  expect=$(sed -n 's/^# expect: //p' "$case_file" | head -1)
  if [ -z "$expect" ]; then
    echo "core_reset_write: $case_file names no expected message"
    exit 2
  fi
  if ! patch -p1 -d "$out" < "$case_file" > "$out/patch.log" 2>&1; then
    cat "$out/patch.log"
    echo "core_reset_write: $case_file did not apply"
    exit 2
  fi
  echo "case: $(basename "$case_file") patches $(grep -c '^patching file' "$out/patch.log") file, expects \"$expect\""
fi

# design copy, bench and the kit's SRAM models
read_design() {
  python3 -c 'import json, sys; design = json.load(open("design.json")); print(eval(sys.argv[1]))' "$1"
}
rtl=$(read_design '" ".join(design["files"])' | sed "s|rtl/|$out/rtl/|g")
bench=$(read_design '" ".join(design["bench"]["files"])')
period=$(read_design 'design["clocks"][0]["period_ns"]')
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=()
for master in $(read_design '" ".join(design["macros"])'); do
  models+=("$kit/$master.v")
done
models+=("$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
models+=("$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# The bench's tasks are inlined into one long process, which takes gcc hours to
# optimise, so the model is compiled without optimisation.
verilator --cc --exe --main --timing --build -j "${BENCH_JOBS:-4}" --top-module larache_iecc_tb -Mdir "$out/obj" \
  --timescale 1ns/1ps --x-initial unique -DFUNCTIONAL -DUNIT_DELAY= \
  --output-split-cfuncs 1000 -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
  tests/upset/sg13g2_slgcp_1.sv tests/upset/sg13g2_ties.sv "${models[@]}" $rtl $bench \
  > "$out/compile.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/Vlarache_iecc_tb" ]; then
  grep -E '%Error|error:' "$out/compile.log" | head -10
  echo "core_reset_write: the testbench did not build"
  exit 2
fi

# every run of the bench, as sign-off runs it
passed=0
failed=0
caught=0
broken=0
runs=0
while IFS= read -r args; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log=$out/$name.log
  runs=$((runs + 1))
  timeout 120 "$out/obj/Vlarache_iecc_tb" $args +period_ns="$period" > "$log" 2>&1
  last=$(grep -vE '^- |\$finish' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    echo "$name: pass"
  elif grep -q 'BENCH FAIL' "$log"; then
    failed=$((failed + 1))
    if [ -n "$expect" ] && grep -qF "$expect" "$log"; then
      caught=$((caught + 1))
      echo "$name: fail, $(grep -F "$expect" "$log" | head -1)"
    else
      echo "$name: fail"
      grep -E '^ERROR|BENCH FAIL' "$log" | head -3 | sed 's/^/  /'
    fi
  else
    broken=$((broken + 1))
    echo "$name: no verdict"
    tail -3 "$log" | sed 's/^/  /'
  fi
done < <(read_design '"\n".join(design["bench"]["plusargs"])')

if [ "$runs" -eq 0 ] || [ "$broken" -ne 0 ]; then
  echo "core_reset_write: $broken of $runs runs gave no verdict"
  exit 2
fi
if [ -z "$expect" ]; then
  echo "bench runs: $passed of $runs passed"
  [ "$failed" -eq 0 ] && exit 0 || exit 1
fi
echo "bench runs: $caught of $runs failed with the expected message, $((failed - caught)) failed otherwise"
if [ "$caught" -gt 0 ]; then
  exit 1
fi
[ "$failed" -eq 0 ] && exit 0 || exit 2

#!/bin/bash
# usage: tests/upset/run.sh OUT_DIR [CASE]
# Exit status 1 is a failed case, 2 a check that could not run.
set -u
out=$1
case_file=${2:-}
rm -rf "$out"
mkdir -p "$out"

# design, bench models and the kit's SRAM models
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=()
for master in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  models+=("$kit/$master.v")
done
models+=("$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
models+=("$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
bench=(tb/iecc_arbiter_model.sv tb/iecc_scheduler_model.sv tb/iecc_axi_master.sv)

# a case is a file of plusargs, one a line
plusargs=()
if [ -n "$case_file" ]; then
  if [ ! -f "$case_file" ]; then
    echo "upset: $case_file not found"
    exit 2
  fi
  while read -r line; do
    case $line in ''|'#'*) continue ;; esac
    plusargs+=("$line")
  done < "$case_file"
  echo "case: $(basename "$case_file") runs with ${plusargs[*]}"
fi

verilator --cc --exe --main --timing --build -j "${UPSET_JOBS:-4}" --top-module upset_tb -Mdir "$out/obj" \
  --timescale 1ns/1ps --x-initial unique -DFUNCTIONAL -DUNIT_DELAY= -GREQ_ENTRIES="${REQ_ENTRIES:-16}" \
  --output-split-cfuncs 1000 -Wno-fatal \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  tests/upset/sg13g2_slgcp_1.sv tests/upset/sg13g2_ties.sv "${models[@]}" $rtl "${bench[@]}" tests/upset/upset_tb.sv \
  > "$out/compile.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/Vupset_tb" ]; then
  grep -E '%Error|error:' "$out/compile.log" | head -10
  echo "upset: the testbench did not build"
  exit 2
fi

timeout 300 "$out/obj/Vupset_tb" "${plusargs[@]}" > "$out/sim.log" 2>&1
grep -vE '^- |\$finish' "$out/sim.log"
if grep -q '^UPSET PASS' "$out/sim.log"; then
  exit 0
fi
if grep -q '^UPSET FAIL' "$out/sim.log"; then
  exit 1
fi
echo "upset: the simulation did not finish"
exit 2

#!/bin/bash
# usage: tests/axi_reset_handshake/run.sh OUT_DIR [RTL_DIR]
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
    echo "axi_reset_handshake: $need not found"
    exit 2
  fi
done
if ! command -v verilator > /dev/null; then
  echo "axi_reset_handshake: verilator is not on PATH"
  exit 2
fi
rtl=$(python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[1], os.path.relpath(name, "rtl")) for name in json.load(open("design.json"))["files"]))' "$rtl_dir")
models=()
for master in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  models+=("$kit/$master.v")
done
models+=("$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
models+=("$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

verilator --cc --exe --main --timing --build -j "${BENCH_JOBS:-4}" --top-module axi_reset_tb -Mdir "$out/obj" \
  --timescale 1ns/1ps --x-initial unique -DFUNCTIONAL -DUNIT_DELAY= \
  --output-split-cfuncs 1000 -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  tests/upset/sg13g2_slgcp_1.sv tests/upset/sg13g2_ties.sv "${models[@]}" $rtl tests/axi_reset_handshake/axi_reset_tb.sv \
  > "$out/compile.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/Vaxi_reset_tb" ]; then
  grep -E '%Error|error:' "$out/compile.log" | head -10
  echo "axi_reset_handshake: the testbench did not build"
  exit 2
fi

timeout 120 "$out/obj/Vaxi_reset_tb" > "$out/sim.log" 2>&1
grep -vE '^- |\$finish' "$out/sim.log"
verdict=$(grep -E '^axi_reset_handshake: [0-9]+ passed, [0-9]+ failed$' "$out/sim.log")
if [ -z "$verdict" ]; then
  echo "axi_reset_handshake: the simulation did not finish"
  exit 2
fi
case $verdict in
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac

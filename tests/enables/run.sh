#!/bin/bash
# usage: tests/enables/run.sh BENCH OUT_DIR [CASE]
# BENCH is workload (the testbench's +test=workload run) or idle. A case is
# a list of banks that replaces tests/enables/banks.txt.
# Exit status 1 is a failed check, 2 a check that could not run.
set -u
bench=$1
out=$2
banks=${3:-tests/enables/banks.txt}
rm -rf "$out"
mkdir -p "$out"

case $bench in
  workload)
    top=larache_iecc_tb
    sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
    plusargs=(+test=workload +period_ns=7.299)
    ;;
  idle)
    top=larache_iecc_idle_tb
    sources=tests/idle/larache_iecc_idle_tb.sv
    plusargs=(+period_ns=7.299)
    ;;
  *)
    echo "enables: unknown bench $bench"
    exit 2
    ;;
esac
if [ ! -f "$banks" ]; then
  echo "enables: $banks not found"
  exit 2
fi

# design and the kit's SRAM models
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=()
for master in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  models+=("$kit/$master.v")
done
models+=("$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
models+=("$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

python3 tests/enables/banks.py monitor "$banks" "$top" "$out/enable_monitor.sv" || exit 2

# The monitor is a second top beside the bench, so no top module is named.
# The testbench's root file comes to about 78 MB of C++, which took over
# half an hour at -O1, so the fast path is built at -O0.
verilator --cc --exe --main --timing --build -j "${ENABLES_JOBS:-2}" -Mdir "$out/obj" --prefix Vbench \
  --timescale 1ns/1ps --x-initial unique -DFUNCTIONAL -DUNIT_DELAY= \
  --output-split-cfuncs 1000 -Wno-fatal -Wno-MULTITOP \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
  tests/upset/sg13g2_slgcp_1.sv tests/upset/sg13g2_ties.sv "${models[@]}" $rtl $sources "$out/enable_monitor.sv" \
  > "$out/compile.log" 2>&1
status=$?
missing=$(grep -oE "Can't find definition of '[^']*'[^:]*" "$out/compile.log" | sort -u)
if [ -n "$missing" ]; then
  echo "$missing" | sed 's/^/enables: FAIL /'
  echo "enables: FAIL a named enable is not in the design"
  exit 1
fi
if [ $status -ne 0 ] || [ ! -x "$out/obj/Vbench" ]; then
  grep -E '%Error|error:' "$out/compile.log" | head -10
  echo "enables: the monitor did not build"
  exit 2
fi

timeout 600 "$out/obj/Vbench" "${plusargs[@]}" > "$out/sim.log" 2>&1
if ! grep -q '^BENCH PASS' "$out/sim.log"; then
  grep -E 'BENCH FAIL|Error' "$out/sim.log" | head -5
  echo "enables: the bench run did not pass"
  exit 2
fi
python3 tests/enables/banks.py report "$banks" "$out/sim.log" "$out/enables.tsv"
status=$?
if [ $status -eq 1 ]; then
  echo "enables: FAIL no cycle counted"
fi
exit $status

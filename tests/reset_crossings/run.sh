#!/bin/bash
# usage: tests/reset_crossings/run.sh OUT_DIR [CASE]
# Exit status 1 is a crossing that is not accepted, 2 a check that could not run.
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
    echo "reset_crossings: $case_file not found"
    exit 2
  fi
  expect=$(sed -n 's/^# expect: //p' "$case_file" | head -1)
  if [ -z "$expect" ]; then
    echo "reset_crossings: $case_file names no expected message"
    exit 2
  fi
  if ! patch -p1 -d "$out" < "$case_file" > "$out/patch.log" 2>&1; then
    cat "$out/patch.log"
    echo "reset_crossings: $case_file did not apply"
    exit 2
  fi
  echo "case: $(basename "$case_file") expects \"$expect\""
fi

env DESIGN_JSON=design.json RTL_DIR="$out/rtl" REQ_ENTRIES="${REQ_ENTRIES:-16}" OUT_JSON="$out/netlist.json" \
  yosys -q -l "$out/yosys.log" -c tests/reset_crossings/netlist.tcl > /dev/null 2>&1
if [ $? -ne 0 ] || [ ! -s "$out/netlist.json" ]; then
  grep -i error "$out/yosys.log" | head -5
  echo "reset_crossings: the netlist was not written"
  exit 2
fi

python3 tests/reset_crossings/crossings.py "$out/netlist.json" tests/reset_crossings/ports.txt \
  tests/reset_crossings/accepted.txt "$out/report.tsv" > "$out/result.txt"
status=$?
cat "$out/result.txt"
if [ -z "$case_file" ]; then
  exit $status
fi

# a case must fail with its message
if [ $status -eq 1 ] && grep -qF "$expect" "$out/result.txt"; then
  echo "case fails as expected: $expect"
  exit 1
fi
echo "reset_crossings: case $(basename "$case_file") not caught (status $status)"
exit 2

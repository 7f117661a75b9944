#!/bin/bash
# usage: tests/patched_rtl.sh TEST OUT_DIR [CASE]
# Runs tests/TEST/run.sh on the RTL, or on a copy that a case patches. A case
# must make the test fail (exit 1) with the message on its '# expect:' line.
set -u
test=$1
out=$2
case_file=${3:-}
rm -rf "$out"
mkdir -p "$out"

if [ -z "$case_file" ]; then
  tests/$test/run.sh "$out/run" rtl
  exit $?
fi

if [ ! -f "$case_file" ]; then
  echo "$test: $case_file not found"
  exit 2
fi
expect=$(sed -n 's/^# expect: //p' "$case_file" | head -1)
if [ -z "$expect" ]; then
  echo "$test: $case_file names no expected message"
  exit 2
fi
cp -r rtl "$out/rtl"
if ! patch -p1 -d "$out" < "$case_file" > "$out/patch.log" 2>&1; then
  cat "$out/patch.log"
  echo "$test: $case_file did not apply"
  exit 2
fi
echo "case: $(basename "$case_file") expects \"$expect\""

tests/$test/run.sh "$out/run" "$out/rtl" > "$out/result.txt" 2>&1
status=$?
cat "$out/result.txt"
if [ $status -eq 1 ] && grep -qF "$expect" "$out/result.txt"; then
  echo "$test: case fails as expected"
  exit 1
fi
echo "$test: case not caught (exit $status)"
exit 2

#!/bin/sh
# Foyle-DET four-state reset check of the RTL on every bench case
# usage: tests/fourstate/run_cases.sh [--rtl DIR] [--jobs N]
# Runs tests/fourstate/run.sh on the RTL (default rtl/) over the whole of each case that
# design.json's bench replays, N at a time (default 5), each in build/verif/fourstate_rtl/CASE.
# It passes when every case gives FOURSTATE PASS.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

rtl_dir=rtl
jobs=5
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) [ $# -ge 2 ] || { echo "FOURSTATE FAIL --rtl needs a folder"; exit 1; }; rtl_dir=$2; shift 2 ;;
    --jobs) [ $# -ge 2 ] || { echo "FOURSTATE FAIL --jobs needs a number"; exit 1; }; jobs=$2; shift 2 ;;
    *) echo "FOURSTATE FAIL unknown argument $1"; exit 1 ;;
  esac
done

# The cases of the bench, from its +case= plusargs
cases=$(python3 -c '
import json
runs = json.load(open("design.json"))["bench"]["plusargs"]
names = [part[6:] for run in runs for part in run.split() if part.startswith("+case=")]
assert names, "no +case= in the bench plusargs"
print(" ".join(names))
') || { echo "FOURSTATE FAIL cannot read the cases from design.json"; exit 1; }
out=$root/build/verif/fourstate_rtl
rm -rf "$out"
mkdir -p "$out" || { echo "FOURSTATE FAIL cannot create $out"; exit 1; }

# Each case runs whole: the count is above every case's length
echo "four-state RTL runs of: $cases"
for name in $cases; do
  echo "$name"
done | xargs -P "$jobs" -I NAME sh -c \
  'tests/fourstate/run.sh --rtl "$1" --case NAME --cycles 1000000 --out "$2/NAME" > "$2/NAME.log" 2>&1' \
  sh "$rtl_dir" "$out"

# Every case must have passed
failed=""
for name in $cases; do
  verdict=$(tail -n 1 "$out/$name.log" 2>/dev/null)
  echo "$name: $verdict"
  [ "$verdict" = "FOURSTATE PASS" ] || failed="$failed $name"
done
if [ -n "$failed" ]; then
  echo "FOURSTATE FAIL on the RTL of$failed"
  exit 1
fi
echo "FOURSTATE PASS on the RTL, every case"

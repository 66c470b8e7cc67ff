#!/bin/sh
# Foyle-DET four-state reset check on a faulty copy of the RTL
# The copy's det_cancel leaves out the default of its pass vector, so that frame positions 0
# and 11, which no loop assigns, hold x. The two-state bench cannot see it, since Verilator
# starts them at 0; the four-state run of the RTL must fail with an unknown control output.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
out=$root/build/verif/fourstate_fault
rm -rf "$out"
mkdir -p "$out" || { echo "FAIL: cannot create $out"; exit 1; }
cp -r rtl "$out/rtl" || { echo "FAIL: cannot copy rtl"; exit 1; }

# Remove the default, exactly once
python3 - "$out/rtl/det_cancel.sv" <<'PYTHON' || { echo "FAIL: cannot make the faulty copy"; exit 1; }
import sys

path = sys.argv[1]
text = open(path).read()
default = "  always_comb begin\n    pass = '0;\n"
if text.count(default) != 1:
    sys.exit("the default of pass is not in det_cancel.sv exactly once")
open(path, "w").write(text.replace(default, "  always_comb begin\n    ;\n"))
print("det_cancel.sv: pass = '0; removed")
PYTHON

# Expect the four-state check to fail on it
tests/fourstate/run.sh --rtl "$out/rtl" --cycles 1000000 --out "$out/run" > "$out/run.log" 2>&1
status=$?
tail -n 3 "$out/run.log"
if [ $status -eq 0 ]; then
  echo "FAIL: the four-state check passed the faulty copy"
  exit 1
fi
if ! grep -q '^FOURSTATE FAIL control output unknown after reset$' "$out/run.log"; then
  echo "FAIL: the four-state check stopped for another reason"
  exit 1
fi
echo "PASS: the four-state check failed on the faulty copy, as it must"

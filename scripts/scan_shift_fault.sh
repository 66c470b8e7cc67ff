#!/bin/sh
# Scan shift on a netlist with a cut chain
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
RESULTS=${RESULTS:-build/foyle_det/base/results}
netlist=${1:-$RESULTS/6_final.v}
chains=${2:-$RESULTS/scan_chains.txt}
fault=$(mktemp -d /tmp/foyle_scan_fault.XXXXXX)

for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done

# Tie the scan input of the middle flop of chain 3 low in a copy of the netlist
victim=$(awk '$1 == 3 { names[count++] = $4 } END { print names[int(count / 2)] }' "$chains")
echo "Cutting chain 3 at $victim"
VICTIM=$victim python3 - "$netlist" "$fault/cut.v" <<'PYTHON' || { echo "FAIL: cannot cut the chain"; exit 1; }
import os
import re
import sys

text = open(sys.argv[1]).read()
name = re.sub(r"\\([\[\]])", r"\1", os.environ["VICTIM"])
start = re.search(r"\\?" + re.escape(name) + r"\s*\(", text)
if not start:
    sys.exit(f"{name} is not in the netlist")
port = re.compile(r"\.SCD\(([^()]*)\)").search(text, start.end())
text = text[:port.start()] + ".SCD(1'b0)" + text[port.end():]
open(sys.argv[2], "w").write(text)
print(f"  {name}: SCD was {port.group(1).strip()}")
PYTHON

# Expect the shift to fail on chain 3 alone
echo "Shifting through the cut netlist"
if SCAN_OUT=$fault/run scripts/scan_shift.sh "$fault/cut.v" "$chains" > "$fault/shift.log" 2>&1; then
  cat "$fault/shift.log"
  echo "FAIL: the scan shift passed a cut chain"
  exit 1
fi
grep -E "^chain|FAIL" "$fault/shift.log"
if ! grep -q "^chain 3: .* [1-9][0-9]* mismatches" "$fault/shift.log"; then
  echo "FAIL: chain 3 was not the one reported"
  exit 1
fi
echo "PASS: the scan shift caught the cut in chain 3"
rm -rf "$fault"

#!/bin/sh
# Clock tree check at the slow and fast corners
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
RESULTS=${RESULTS:-build/foyle_det/base/results}
design=${DESIGN_FILE:-$RESULTS/6_final.odb}
threads=${NUM_CORES:-4}
corners=${CORNERS:-slow fast}

if [ ! -f "$design" ]; then
  echo "FAIL: $design is missing"
  exit 1
fi

# Run each corner in a session of its own
failed=0
for corner in $corners; do
  echo "Corner $corner"
  DESIGN_FILE=$design CORNER=$corner openroad -exit -no_init -threads "$threads" scripts/check_clock_tree.tcl \
    > "$design.$corner.clock_tree.txt" 2>&1
  status=$?
  sed -n '/^Parasitics\|^Registers/,$p' "$design.$corner.clock_tree.txt"
  grep -q "^PASS: clock tree" "$design.$corner.clock_tree.txt" || status=1
  if [ $status -ne 0 ]; then
    grep -E "^(Error|\[ERROR)" "$design.$corner.clock_tree.txt"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL: clock tree checks failed at $failed corners"
  exit 1
fi
echo "PASS: clock tree at the corners $corners"

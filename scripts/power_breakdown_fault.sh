#!/bin/sh
# Power breakdown on a damaged power table
set -u
: "${DESIGN_FILE:?}" "${SIGNOFF_OUT:?}"
design=$(realpath "$DESIGN_FILE")
signoff_out=$(realpath "$SIGNOFF_OUT")
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/power" "$work/parasitics"
ln -s "$signoff_out/parasitics/typ_1p20V_25C.spef" "$work/parasitics/"

# Run the breakdown on the damaged folder and expect its own failure
expect_failure() {
  label=$1
  message=$2
  echo "Breakdown $label"
  DESIGN_FILE=$design SIGNOFF_OUT=$work PLATFORM_DIR=$platform openroad -exit -no_init scripts/power_breakdown.tcl \
    > "$work/out.txt" 2>&1
  if grep -q "^PASS" "$work/out.txt" || ! grep -q "^FAIL: .*$message" "$work/out.txt"; then
    echo "FAIL: the breakdown did not fail $label"
    tail -5 "$work/out.txt"
    exit 1
  fi
  grep "^FAIL" "$work/out.txt"
}

# Replace one instance's total with text
awk -F '\t' 'BEGIN { OFS = "\t" } NR == 2 { $NF = "n/a" } { print }' "$signoff_out/power/instances.tsv" \
  > "$work/power/instances.tsv" || exit 1
expect_failure "on a table with an unread line" "unread line"

# Drop a row of a clock buffer
awk -F '\t' '!(done == 0 && $2 ~ /^sg13g2_buf/) { print; next } { done = 1 }' "$signoff_out/power/instances.tsv" \
  > "$work/power/instances.tsv" || exit 1
expect_failure "on a table without one buffer's row" "have no row"

# Drop the table
rm "$work/power/instances.tsv"
expect_failure "without the power table" "cannot be read"
echo "PASS: the power breakdown fails on every damaged input"

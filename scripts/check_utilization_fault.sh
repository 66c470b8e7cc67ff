#!/bin/sh
# Utilization check on a damaged database
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
RESULTS=${RESULTS:-build/foyle_det/base/results}
design=${DESIGN_FILE:-$RESULTS/6_final.odb}
fault=$(mktemp -d /tmp/foyle_utilization_fault.XXXXXX)

if [ ! -f "$design" ]; then
  echo "FAIL: $design is missing"
  exit 1
fi

# Remove every second standard cell in a copy, so that utilization falls below its window
echo "Writing a copy of $design with half its standard cells removed"
cat > "$fault/thin.tcl" <<TCL
read_db $design
set block [ord::get_db_block]
set removed 0
set index 0
foreach inst [\$block getInsts] {
  set master [\$inst getMaster]
  if {[\$master isBlock] || [string match sg13g2_fill* [\$master getName]]} continue
  if {[incr index] % 2} continue
  odb::dbInst_destroy \$inst
  incr removed
}
puts "removed \$removed cells"
write_db $fault/thin.odb
TCL
openroad -exit -no_init "$fault/thin.tcl" > "$fault/thin.log" 2>&1 || { cat "$fault/thin.log"; exit 1; }
grep "removed" "$fault/thin.log"

# Expect the check to fail on it
echo "Checking the damaged database"
if RESULTS=$RESULTS DESIGN_FILE=$fault/thin.odb openroad -exit -no_init scripts/check_utilization.tcl > "$fault/check.log" 2>&1; then
  cat "$fault/check.log"
  echo "FAIL: the utilization check passed a half-empty core"
  exit 1
fi
grep "FAIL" "$fault/check.log"
echo "PASS: the utilization check caught the half-empty core"
rm -rf "$fault"

#!/bin/sh
# Floorplan check on a damaged database
set -u
RESULTS=${RESULTS:-build/foyle_det/base/results}
fault=$(mktemp -d /tmp/foyle_fault.XXXXXX)

# Flip the first accumulate bank, so that its pins face the north edge
echo "Writing a copy of $RESULTS/3_place.odb with ACC0 mirrored"
cat > "$fault/flip.tcl" <<TCL
read_db $RESULTS/3_place.odb
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[string match *lane0*accum* [\$inst getName]] && [[\$inst getMaster] isBlock]} {
    \$inst setPlacementStatus PLACED
    \$inst setOrient MX
    \$inst setPlacementStatus FIRM
    puts "flipped [\$inst getName]"
  }
}
write_db $fault/flipped.odb
TCL
openroad -exit -no_init "$fault/flip.tcl" >"$fault/flip.log" 2>&1 || { cat "$fault/flip.log"; exit 1; }

# Expect the check to fail on it
echo "Checking the damaged database"
if RESULTS=$RESULTS DESIGN_FILE=$fault/flipped.odb openroad -exit -no_init scripts/check_floorplan.tcl >"$fault/check.log" 2>&1; then
  cat "$fault/check.log"
  echo "FAIL: the floorplan check passed a mirrored bank"
  exit 1
fi
grep "FAIL" "$fault/check.log"
echo "PASS: the floorplan check caught the mirrored bank"
rm -rf "$fault"

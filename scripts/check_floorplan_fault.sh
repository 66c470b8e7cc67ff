#!/bin/sh
# Floorplan check on a damaged database
set -u
RESULTS=${RESULTS:-build/foyle_det/base/results}
PLACED=${PLACED:-$RESULTS/3_place.odb}
fault=$(mktemp -d /tmp/foyle_fault.XXXXXX)

# Flip the first accumulate bank, so that its pins face the north edge
echo "Writing a copy of $PLACED with ACC0 mirrored"
cat > "$fault/flip.tcl" <<TCL
read_db $PLACED
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[string match *lane*0*u_accum* [\$inst getName]] && [[\$inst getMaster] isBlock]} {
    \$inst setPlacementStatus PLACED
    \$inst setOrient MX
    \$inst setPlacementStatus FIRM
    puts "flipped [\$inst getName]"
  }
}
write_db $fault/flipped.odb
TCL
openroad -exit -no_init "$fault/flip.tcl" >"$fault/flip.log" 2>&1 || { cat "$fault/flip.log"; exit 1; }
grep "^flipped" "$fault/flip.log" || { cat "$fault/flip.log"; echo "FAIL: no bank was mirrored"; exit 1; }

# Expect the check to fail on it
echo "Checking the damaged database"
if RESULTS=$RESULTS DESIGN_FILE=$fault/flipped.odb openroad -exit -no_init scripts/check_floorplan.tcl >"$fault/check.log" 2>&1; then
  cat "$fault/check.log"
  echo "FAIL: the floorplan check passed a mirrored bank"
  exit 1
fi
grep "FAIL" "$fault/check.log"
echo "PASS: the floorplan check caught the mirrored bank"

# Narrow one bank's halo and put a standard cell into its side keep-out
echo "Writing a copy of $PLACED with MAP0's halo narrowed and a cell beside it"
cat > "$fault/keepout.tcl" <<TCL
read_db $PLACED
set block [ord::get_db_block]
set dbu [\$block getDbUnitsPerMicron]
foreach inst [\$block getInsts] {
  if {[string match *map* [\$inst getName]] && [[\$inst getMaster] isBlock] && ![info exists bank]} { set bank \$inst }
}
set halo [\$bank getHalo]
odb::dbBox_destroy \$halo
odb::dbBox_create \$bank [expr {round(2.0 * \$dbu)}] [expr {round(10.0 * \$dbu)}] [expr {round(2.0 * \$dbu)}] [expr {round(10.0 * \$dbu)}]
set box [\$bank getBBox]
foreach inst [\$block getInsts] {
  if {[string match sg13g2_inv_1 [[\$inst getMaster] getName]]} { set cell \$inst; break }
}
\$cell setLocation [expr {[\$box xMin] - round(4.32 * \$dbu)}] [expr {[\$box yMin] + round(37.8 * \$dbu)}]
puts "narrowed the halo of [\$bank getName] and moved [\$cell getName] beside it"
write_db $fault/keepout.odb
TCL
openroad -exit -no_init "$fault/keepout.tcl" >"$fault/keepout.log" 2>&1 || { cat "$fault/keepout.log"; exit 1; }
grep "^narrowed" "$fault/keepout.log" || { cat "$fault/keepout.log"; echo "FAIL: no halo was narrowed"; exit 1; }
if RESULTS=$RESULTS DESIGN_FILE=$fault/keepout.odb openroad -exit -no_init scripts/check_floorplan.tcl >"$fault/check2.log" 2>&1; then
  cat "$fault/check2.log"
  echo "FAIL: the floorplan check passed a narrowed halo and a cell in a keep-out"
  exit 1
fi
grep "FAIL" "$fault/check2.log"
for item in "on its sides" "standard cells inside halos"; do
  grep "FAIL.*$item" "$fault/check2.log" >/dev/null || { echo "FAIL: the floorplan check did not fail the item '$item'"; exit 1; }
done
echo "PASS: the floorplan check caught the narrowed halo and the cell in the keep-out"
rm -rf "$fault"

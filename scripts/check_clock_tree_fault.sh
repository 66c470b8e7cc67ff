#!/bin/sh
# Clock tree check on a damaged database
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
RESULTS=${RESULTS:-build/foyle_det/base/results}
design=${DESIGN_FILE:-$RESULTS/4_cts.odb}
fault=$(mktemp -d /tmp/foyle_clock_fault.XXXXXX)

if [ ! -f "$design" ]; then
  echo "FAIL: $design is missing"
  exit 1
fi

# Put three delay cells in front of the clock pin of map bank 0
echo "Writing a copy of $design with map bank 0 clocked late"
cat > "$fault/late.tcl" <<TCL
read_db $design
set block [ord::get_db_block]
set driver [\$block findInst u_map.u_bank0.u_macro]
set clock_pin [\$driver findITerm A_CLK]
set leaf [\$clock_pin getNet]
\$clock_pin disconnect
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [\$driver getLocation] x y
for {set stage 0} {\$stage < 3} {incr stage} {
  set delay [odb::dbInst_create \$block \$master "late_clock_\$stage"]
  \$delay setLocation \$x \$y
  \$delay setPlacementStatus PLACED
  [\$delay findITerm A] connect \$leaf
  set leaf [odb::dbNet_create \$block "late_clock_net_\$stage"]
  [\$delay findITerm X] connect \$leaf
}
\$clock_pin connect \$leaf
global_connect
puts "delayed the clock of [\$driver getName]"
write_db $fault/late.odb
TCL
openroad -exit -no_init "$fault/late.tcl" > "$fault/late.log" 2>&1 || { cat "$fault/late.log"; exit 1; }
grep "delayed" "$fault/late.log"

# Expect the check to fail on it
echo "Checking the damaged database"
if DESIGN_FILE=$fault/late.odb scripts/check_clock_tree.sh > "$fault/check.log" 2>&1; then
  cat "$fault/check.log"
  echo "FAIL: the clock tree check passed a late bank clock"
  exit 1
fi
grep "FAIL" "$fault/check.log"
echo "PASS: the clock tree check caught the late bank clock"
rm -rf "$fault"

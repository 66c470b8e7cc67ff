#!/bin/sh
# ECO cell count on a damaged database
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
start=${START:-build/foyle_det/base/results/6_final.odb}
final=${FINAL:-build/foyle_det/eco/results/6_final.odb}
fault=$(mktemp -d /tmp/foyle_eco_count_fault.XXXXXX)

for file in "$start" "$final"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done

# Move every 25th standard cell of a copy by one site, which changes 4% of the cells
echo "Writing a copy of $final with every 25th standard cell moved"
cat > "$fault/shift.tcl" <<TCL
read_db $final
set moved 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [\$inst getMaster]
  if {[\$master isBlock] || [\$master getType] eq "CORE_SPACER"} continue
  if {[incr index] % 25} continue
  lassign [\$inst getLocation] x y
  \$inst setLocation [expr {\$x + 480}] \$y
  incr moved
}
puts "moved \$moved cells"
write_db $fault/shifted.odb
TCL
openroad -exit -no_init "$fault/shift.tcl" > "$fault/shift.log" 2>&1 || { cat "$fault/shift.log"; exit 1; }
grep "moved" "$fault/shift.log"

# Expect the count to fail on it
echo "Counting the damaged database"
if START=$start FINAL=$fault/shifted.odb openroad -exit -no_init scripts/eco_count.tcl > "$fault/count.log" 2>&1; then
  cat "$fault/count.log"
  echo "FAIL: the ECO count passed 4% of the cells moved"
  exit 1
fi
grep -E "moved|FAIL" "$fault/count.log"
echo "PASS: the ECO count caught 4% of the cells moved"
rm -rf "$fault"

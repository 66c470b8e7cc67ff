#!/bin/sh
# Scan shift through every chain
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
RESULTS=${RESULTS:-build/foyle_det/base/results}
netlist=${1:-$RESULTS/6_final.v}
chains=${2:-$RESULTS/scan_chains.txt}
out=${SCAN_OUT:-$(dirname "$netlist")/scan_shift}
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "FAIL: $*"
  exit 1
}

# Check that every file is there
for file in "$netlist" "$chains" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    scripts/scan_shift_tb.sv; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$out" || fail "cannot create $out"
echo "Netlist $netlist, chains from $chains"

# Count the flops of each chain
lengths=$(awk '{ count[$1]++ } END { for (chain = 0; chain < 9; chain++) printf "+length%d=%d ", chain, count[chain] + 0 }' "$chains")
echo "Chain lengths: $lengths"
chain_count=$(awk '{ print $1 }' "$chains" | sort -u | wc -l)
[ "$chain_count" -eq 9 ] || fail "$chains lists $chain_count chains, not 9"

# Delay every flop and latch output by 50 ps in a copy of the cell models
# Zero-delay clock buffers otherwise let a deeper flop sample its neighbour's new value in
# Icarus, which shifts two places in one edge. The copy stays in the run folder.
sed -E 's/buf \((Q|Q_N), (int_fwire_IQN?)\);/buf #0.05 (\1, \2);/' "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_delayed.v"
delayed=$(grep -c 'buf #0.05' "$out/sg13g2_stdcell_delayed.v")
[ "$delayed" -gt 0 ] || fail "no flop output found to delay in the cell models"
echo "Delayed $delayed flop and latch outputs in the cell models"

# Compile the netlist with the kit's models
echo "Compiling with $(iverilog -V 2>/dev/null | head -n 1)"
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$out/scan_shift.vvp" \
  "$cells/sg13g2_udp.v" "$out/sg13g2_stdcell_delayed.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$netlist" scripts/scan_shift_tb.sv > "$out/compile.log" 2>&1
status=$?
grep -v -e 'ifnone with an edge-sensitive path' "$out/compile.log" | head -n 20
[ $status -eq 0 ] || fail "iverilog stopped with status $status, see $out/compile.log"

# Shift with scan_en and test_mode high
# shellcheck disable=SC2086
vvp -n "$out/scan_shift.vvp" $lengths > "$out/run.log" 2>&1
status=$?
grep -v -e 'finish called at' "$out/run.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status"
grep -q '^SCAN PASS' "$out/run.log" || fail "scan shift through $netlist"
echo "PASS: scan shift through all 9 chains"

#!/bin/sh
# Foyle-DET four-state reset check

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

usage() {
  cat <<'TEXT'
usage: tests/fourstate/run.sh [--rtl DIR] [--case NAME] [--cycles N] [--out DIR] [NETLIST]

NETLIST is a synthesized netlist of foyle_det. Without one, the flow's netlist is
taken when it exists, else the RTL. --rtl DIR takes the RTL files of design.json
from DIR, for example rtl or a modified copy. Icarus cannot read the RTL's
SystemVerilog, so Yosys elaborates it first (read_slang and proc, no
optimization): a bit that no statement assigns stays x, as in the RTL. The
traffic comes from tests/cases/NAME.stim (default workload). A netlist runs 500
cycles of it and the RTL 12,000, unless --cycles says otherwise; a count beyond
the case runs the whole case. --out DIR holds the files of the run (default
build/verif/fourstate).
TEXT
}

fail() {
  echo "FOURSTATE FAIL $*"
  exit 1
}

# Read the options
rtl_dir=""
case_name=workload
cycles=""
out=$root/build/verif/fourstate
netlist=""
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) [ $# -ge 2 ] || fail "--rtl needs a folder"; rtl_dir=$2; shift 2 ;;
    --case) [ $# -ge 2 ] || fail "--case needs a name"; case_name=$2; shift 2 ;;
    --cycles) [ $# -ge 2 ] || fail "--cycles needs a number"; cycles=$2; shift 2 ;;
    --out) [ $# -ge 2 ] || fail "--out needs a folder"; out=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; fail "unknown option $1" ;;
    *) netlist=$1; shift ;;
  esac
done

cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_lib=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_lib=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
stimulus=$root/tests/cases/$case_name.stim
mkdir -p "$out" || fail "cannot create $out"

# Pick the design
if [ -z "$netlist" ] && [ -z "$rtl_dir" ]; then
  for candidate in build/foyle_det/base/results/1_2_yosys.v build/foyle_det/base/results/1_synth.v; do
    if [ -f "$candidate" ]; then
      netlist=$candidate
      break
    fi
  done
  [ -n "$netlist" ] || rtl_dir=rtl
fi
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "netlist $netlist not found"
  design=$netlist
  cycles=${cycles:-500}
  echo "design: netlist $netlist"
else
  [ -d "$rtl_dir" ] || fail "RTL folder $rtl_dir not found"
  sources=$(RTL_DIR=$rtl_dir python3 -c '
import json, os
files = json.load(open("design.json"))["files"]
print(" ".join(os.path.join(os.environ["RTL_DIR"], f[4:]) if f.startswith("rtl/") else f for f in files))
') || fail "cannot read design.json"
  cycles=${cycles:-12000}
  echo "design: RTL from $rtl_dir"
  for file in $sources "$cell_lib" "$sram_lib"; do
    [ -f "$file" ] || fail "missing file $file"
  done

  # Elaborate the RTL without optimization; the kit's cells and the bank macro stay
  # instances, read by Icarus from the kit's models
  design=$out/rtl_elaborated.v
  rm -f "$design"
  cat > "$out/elaborate.ys" <<YOSYS || fail "cannot write $out/elaborate.ys"
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib
read_slang $sources --top foyle_det
hierarchy -check -top foyle_det
proc
opt_clean
write_verilog -noattr $design
YOSYS
  yosys -q -l "$out/elaborate.log" "$out/elaborate.ys" > /dev/null 2>&1 \
    || fail "yosys could not elaborate the RTL, see $out/elaborate.log"
  [ -s "$design" ] || fail "yosys wrote no $design"
fi

# Check that every file is there
for file in "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$stimulus" tests/fourstate/fourstate_tb.sv $design; do
  [ -f "$file" ] || fail "missing file $file"
done

# Compile in four-state logic
echo "compiling with $(iverilog -V 2>/dev/null | head -n 1)"
rm -f "$out/fourstate.vvp"
iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$out/fourstate.vvp" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  $design tests/fourstate/fourstate_tb.sv > "$out/compile.log" 2>&1
status=$?

# Show the compiler's messages apart from its notes on the kit's specify blocks
grep -v -e 'ifnone with an edge-sensitive path' -e 'constant selects in always_\* processes' \
  -e 'cannot be synthesized in an always_ff' "$out/compile.log" | head -n 20
[ $status -eq 0 ] || fail "iverilog stopped with status $status, see $out/compile.log"

# Run the traffic
echo "running $case_name for $cycles cycles"
vvp -n "$out/fourstate.vvp" +stim="$stimulus" +cycles="$cycles" > "$out/run.log" 2>&1
status=$?
grep -v -e 'Not enough words in the file' -e 'finish called at' "$out/run.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status"
grep -q '^FOURSTATE PASS$' "$out/run.log" && exit 0
grep -q '^FOURSTATE FAIL' "$out/run.log" || fail "the simulation gave no verdict"
exit 1

#!/bin/sh
# Build and run the unit test of det_timebase and det_time_sync together with Icarus (default)
# or Verilator (SIM=verilator)
cd "$(dirname "$0")/../.."
OUT=build/unit/timebase_sync
SOURCES="rtl/det_pkg.sv rtl/det_sync.sv rtl/det_reset_sync.sv rtl/det_timebase.sv rtl/det_time_sync.sv tests/unit/det_timebase_sync_tb.sv"
mkdir -p $OUT

echo "building det_timebase_sync_tb with ${SIM:-icarus}"
if [ "${SIM:-icarus}" = verilator ]; then
  verilator --binary --timing -j 4 -Wno-fatal --top-module det_timebase_sync_tb -Mdir $OUT $SOURCES -o tb > $OUT/build.log 2>&1 || { cat $OUT/build.log; echo "FAIL det_timebase_sync (build)"; exit 1; }
  RUN="$OUT/tb"
else
  iverilog -g2012 -o $OUT/tb.vvp -s det_timebase_sync_tb $SOURCES || { echo "FAIL det_timebase_sync (build)"; exit 1; }
  RUN="vvp -n $OUT/tb.vvp"
fi

echo "running"
$RUN | tee $OUT/run.log
grep -q "^PASS det_timebase_sync" $OUT/run.log

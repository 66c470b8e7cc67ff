#!/bin/sh
# Build and run one unit test with Icarus (default) or Verilator (SIM=verilator)
# Usage: tests/unit/run.sh NAME SOURCE...; the testbench module is NAME_tb and passes with
# the line "PASS NAME"
cd "$(dirname "$0")/../.."
NAME=$1
shift
OUT=build/unit/$NAME
mkdir -p $OUT

echo "building ${NAME}_tb with ${SIM:-icarus}"
if [ "${SIM:-icarus}" = verilator ]; then
  verilator --binary --timing -j 4 -Wno-fatal --top-module ${NAME}_tb -Mdir $OUT "$@" -o tb > $OUT/build.log 2>&1 || { cat $OUT/build.log; echo "FAIL $NAME (build)"; exit 1; }
  RUN="$OUT/tb"
else
  iverilog -g2012 -o $OUT/tb.vvp -s ${NAME}_tb "$@" || { echo "FAIL $NAME (build)"; exit 1; }
  RUN="vvp -n $OUT/tb.vvp"
fi

echo "running"
$RUN | tee $OUT/run.log
grep -q "^PASS $NAME" $OUT/run.log

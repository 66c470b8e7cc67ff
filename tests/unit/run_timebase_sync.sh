#!/bin/sh
# The unit test of det_timebase and det_time_sync together (SIM=verilator for Verilator)
cd "$(dirname "$0")/../.."
exec tests/unit/run.sh det_timebase_sync rtl/det_pkg.sv rtl/det_sync.sv rtl/det_reset_sync.sv \
  rtl/det_timebase.sv rtl/det_time_sync.sv tests/unit/det_timebase_sync_tb.sv

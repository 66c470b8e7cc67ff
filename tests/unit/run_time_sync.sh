#!/bin/sh
# The det_time_sync unit test (SIM=verilator for Verilator)
cd "$(dirname "$0")/../.."
exec tests/unit/run.sh det_time_sync rtl/det_pkg.sv rtl/det_sync.sv rtl/det_time_sync.sv \
  tests/unit/det_time_sync_tb.sv

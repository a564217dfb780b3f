#!/bin/sh
# Build and run the update partition testbenches in Verilator
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-/tmp/egu_update_tests}
seed=${SEED:-1}
mkdir -p "$build"
rtl="$root/rtl/egu_pkg.sv $root/rtl/egu_checks_armed.sv $root/rtl/egu_clock_gate.sv $root/tb/cells/ICGx2_ASAP7_75t_R.sv \
  $root/macros/fakeram_256x64.sv $root/rtl/egu_sram_staging.sv $root/rtl/egu_update_lane.sv \
  $root/rtl/egu_update_lanes.sv $root/rtl/egu_update_staging.sv $root/rtl/egu_update_row_table.sv \
  $root/rtl/egu_update_read.sv $root/rtl/egu_update_write.sv $root/rtl/egu_update_retire.sv \
  $root/rtl/egu_update_config.sv $root/rtl/egu_update.sv"

echo "building the lane testbench"
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -j 4 \
  --top-module egu_update_lane_tb -Mdir "$build/lane" \
  "$root/rtl/egu_update_lane.sv" "$here/update_reference.sv" "$here/egu_update_lane_tb.sv" > "$build/lane.log" 2>&1
echo "running the lane testbench"
"$build/lane/Vegu_update_lane_tb" +seed=$seed | tee "$build/lane.out"

# Unrolling the 64 reference calls per burst only slows the C++ build
echo "building the partition testbench"
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -j 4 --unroll-count 4 \
  --top-module egu_update_tb -Mdir "$build/partition" \
  $rtl "$here/update_reference.sv" "$here/egu_update_tb.sv" > "$build/partition.log" 2>&1
echo "running the partition testbench"
"$build/partition/Vegu_update_tb" +seed=$seed | tee "$build/partition.out"

grep -q "lane: PASS" "$build/lane.out"
grep -q "update: PASS" "$build/partition.out"

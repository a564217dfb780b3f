#!/bin/sh
# Bank unit tests in Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-/tmp/egu_bank_tests}

# LANES="4 3 2" covers every lane count
lanes=${LANES:-4}
mkdir -p "$build"

sources="$root/rtl/egu_pkg.sv $root/rtl/egu_checks_armed.sv $root/rtl/egu_clock_gate.sv $root/tb/cells/ICGx2_ASAP7_75t_R.sv \
  $root/macros/fakeram7_256x34.sv $root/macros/fakeregfile_128x64.sv \
  $root/rtl/egu_sram_table.sv $root/rtl/egu_sram_sums.sv $root/rtl/egu_bank_*.sv $root/rtl/egu_bank.sv"

echo "run.sh: building the adder test"
verilator --binary --timing -j 4 -CFLAGS -O0 --unroll-count 4 -Wno-fatal -Wno-INITIALDLY --top-module tb_fp32_adder -I"$root/tests/bank" \
  "$root/tests/bank/tb_fp32_adder.sv" $sources --Mdir "$build/adder" -o sim > "$build/adder.log" 2>&1
"$build/adder/sim"
passed=1

for count in $lanes; do
  echo "run.sh: building the bank test with MERGE_LANES $count"
  verilator --binary --timing -j 4 -CFLAGS -O0 --unroll-count 4 -Wno-fatal -Wno-INITIALDLY --top-module tb_bank -GMERGE_LANES=$count \
    -I"$root/tests/bank" "$root/tests/bank/tb_bank.sv" $sources --Mdir "$build/bank_$count" -o sim \
    > "$build/bank_$count.log" 2>&1
  "$build/bank_$count/sim" +seed=${SEED:-1}
  passed=$((passed + 1))
done

echo "run.sh: $passed passed, 0 failed"

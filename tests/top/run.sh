#!/usr/bin/env bash
# Top-level unit testbenches
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}/tests/top
mkdir -p "$build"
cd "$root"

common=(rtl/egu_pkg.sv rtl/egu_checks_armed.sv rtl/egu_sync.sv rtl/egu_clock_gate.sv tb/cells/ICGx2_ASAP7_75t_R.sv)
hub_files=(rtl/egu_hub_arbiter.sv rtl/egu_hub_storage.sv rtl/egu_hub_order.sv rtl/egu_hub_ingress.sv
           rtl/egu_hub_gather.sv rtl/egu_hub_release.sv rtl/egu_hub.sv tests/top/tb_hub.sv)
ring_files=(rtl/egu_regs.sv rtl/egu_ring_node.sv tests/top/tb_ring.sv)

# Build one bench with the simulator's C++ at -O0, which compiles fastest
build_bench() {
  local bench=$1
  shift
  echo "tests/top: building $bench"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Irtl --top-module "$bench" \
    -Mdir "$build/$bench" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -j 4 \
    "${common[@]}" "$@" > "$build/$bench.build.log" 2>&1 || {
    tail -20 "$build/$bench.build.log"
    echo "tests/top: $bench did not build"
    exit 1
  }
}

build_bench tb_hub "${hub_files[@]}" &
hub_build=$!
build_bench tb_ring "${ring_files[@]}" &
ring_build=$!
wait "$hub_build"
wait "$ring_build"

# Run both and add up their checks
seed=${SEED:-1}
total_passed=0
total_failed=0
for bench in tb_hub tb_ring; do
  echo "tests/top: running $bench with seed $seed"
  "$build/$bench/V$bench" +verilator+seed+"$seed" | tee "$build/$bench.log"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$bench.log" | tail -1)
  if [ -z "$summary" ]; then
    echo "tests/top: $bench ended without a summary"
    total_failed=$((total_failed + 1))
    continue
  fi
  total_passed=$((total_passed + ${summary%% passed*}))
  failed_part=${summary#*, }
  total_failed=$((total_failed + ${failed_part%% failed}))
done

echo "tests/top: $total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]

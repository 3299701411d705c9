#!/bin/bash
# ----------------------------------------------------------------------
# run_tile.sh    builds and runs the tile unit testbenches
# ----------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}
cells=${KIT_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
passed=0
failed=0

mkdir -p "$build"
cd "$root" || exit 1

# COLUMNS other than the package's, from a copy of the package
package=rtl/dpc_pkg.sv
if [ -n "${UNIT_COLUMNS:-}" ]; then
  package=$build/dpc_pkg.sv
  sed -e "s/\(localparam int COLUMNS *= *\)[0-9]*/\1$UNIT_COLUMNS/" rtl/dpc_pkg.sv > "$package"
  if ! grep -q "COLUMNS *= *$UNIT_COLUMNS;" "$package"; then
    echo "FAIL package: COLUMNS not set to $UNIT_COLUMNS"
    exit 1
  fi
  echo "COLUMNS = $UNIT_COLUMNS"
fi

# Sources by testbench
tile_sources="$package rtl/lib/dpc_mem_b.sv rtl/lib/dpc_mem_psum.sv rtl/lib/dpc_mem_scale.sv
              rtl/lib/dpc_clock_gate.sv rtl/tile/*.sv sim/macros/*.sv $cells"
product_sources="$package rtl/tile/dpc_tile_adder.sv rtl/tile/dpc_tile_multiplier.sv
                 rtl/tile/dpc_tile_compressor.sv rtl/tile/dpc_tile_product.sv"
accumulator_sources="$package rtl/tile/dpc_tile_adder.sv rtl/tile/dpc_tile_incrementer.sv
                     rtl/tile/dpc_tile_negator.sv rtl/tile/dpc_tile_leading_zeros.sv
                     rtl/tile/dpc_tile_exponent.sv rtl/tile/dpc_tile_accumulator.sv
                     rtl/tile/dpc_tile_drain.sv"

build_bench() {
  local name=$1
  local top=$2
  shift 2
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
         --x-assign unique --x-initial unique --top-module "$top" -Mdir "$build/$name" \
         "$@" tests/unit/dpc_tile_reference_pkg.sv "tests/unit/$top.sv" > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $build/$name.build.log"
    failed=$((failed + 1))
    return 1
  fi
}

# A run passes on BENCH PASS, or, where an assertion is expected, when
# that assertion stops it.
run_bench() {
  local name=$1
  local top=$2
  local expect=$3
  shift 3
  local log="$build/$name.$(echo "$*" | tr -c 'a-z0-9=' '_').log"
  "$build/$name/V$top" "$@" +verilator+rand+reset+2 > "$log" 2>&1
  if [ "$expect" = pass ] && grep -q "^BENCH PASS" "$log" && ! grep -q "%Error" "$log"; then
    echo "ok   $name $*"
    passed=$((passed + 1))
  elif [ "$expect" != pass ] && grep -q "Assertion failed in .*$expect" "$log"; then
    echo "ok   $name $* (stopped by $expect)"
    passed=$((passed + 1))
  else
    echo "FAIL $name $*, see $log"
    failed=$((failed + 1))
  fi
}

if build_bench product dpc_tile_product_tb $product_sources; then
  run_bench product dpc_tile_product_tb pass +seed=1
  run_bench product dpc_tile_product_tb pass +seed=2
fi

if build_bench accumulator dpc_tile_accumulator_tb $accumulator_sources; then
  run_bench accumulator dpc_tile_accumulator_tb pass +seed=1
  run_bench accumulator dpc_tile_accumulator_tb pass +seed=2
fi

if build_bench tile dpc_tile_tb $tile_sources; then
  run_bench tile dpc_tile_tb pass +seed=1 +test=passes
  run_bench tile dpc_tile_tb pass +seed=2 +test=passes
  run_bench tile dpc_tile_tb beat_load_apart +test=load_hazard
  run_bench tile dpc_tile_tb save_restore_apart +test=psum_hazard
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

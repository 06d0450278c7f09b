#!/bin/sh
# Builds and runs the pool unit testbench, passing any arguments to the simulation
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/pool}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"

verilator --binary --timing -j 4 --threads 1 \
    -Wno-fatal \
    +define+FUNCTIONAL \
    --top-module pool_tb \
    -Mdir "$build/obj" -o pool_tb \
    "$root/tests/unit/pool_tb.sv" \
    "$root/tests/unit/clk_gate_model.sv" \
    "$root/rtl/pool.sv" \
    "$root/rtl/pool_port_buffer.sv" \
    "$root/rtl/pool_bank.sv" \
    "$root/rtl/pool_arbiter.sv" \
    "$root/rtl/pool_alloc.sv" \
    "$root/rtl/pool_evict_arb.sv" \
    "$root/rtl/sram_1p_256x64.sv" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }

"$build/obj/pool_tb" "$@" | tee "$build/pool_tb.log"
grep -q "POOL TEST PASS" "$build/pool_tb.log"

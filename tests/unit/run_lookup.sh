#!/bin/sh
# Builds the lookup unit bench with Verilator and runs its tests
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit/lookup}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=${RTL:-$root/rtl}
tests=${*:-hash basic limits spacing pool_empty evict_stall drain_live saturate reset latency throughput}

mkdir -p "$build"
verilator --binary --timing -j 4 --unroll-count 4 -Wno-fatal -Wno-lint -Wno-style \
    +define+FUNCTIONAL \
    --top-module chan_lookup_tb -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --Mdir "$build/obj" -o chan_lookup_tb \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$root/tests/unit/chan_lookup_clk_gate.sv" \
    "$rtl/sram_1p_256x64.sv" \
    "$rtl/chan_hash.sv" \
    "$rtl/chan_slot.sv" \
    "$rtl/chan_port.sv" \
    "$rtl/chan_lookup.sv" \
    "$root/tests/unit/chan_lookup_tb.sv" > "$build/build.log" 2>&1 || {
    cat "$build/build.log"
    exit 1
}

status=0
for test in $tests; do
    "$build/obj/chan_lookup_tb" +test="$test" > "$build/$test.log" 2>&1 || true
    grep -E "^(PASS|FAIL|ERROR|THROUGHPUT|[a-z_ 0-9]+:)" "$build/$test.log" | head -60
    grep -q "^PASS" "$build/$test.log" || status=1
done
exit $status

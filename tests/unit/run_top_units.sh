#!/bin/sh
# Builds and runs the unit benches of the top's clock generator, reset
# generator and spill unit, then lints the whole fce_chip
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit/top}
rtl=$root/rtl
unit=$root/tests/unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
clock_models="$unit/clk_buf_model.sv $unit/clk_mux_model.sv $unit/clk_inv_model.sv $unit/clk_delay_model.sv $unit/clk_gate_model.sv"

mkdir -p "$build"
status=0

# Build one bench: name, then its sources
build_bench() {
    name=$1
    shift
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        +define+FUNCTIONAL \
        --top-module "$name" \
        --Mdir "$build/$name" -o "$name" \
        "$@" > "$build/$name.build.log" 2>&1 || {
        cat "$build/$name.build.log"
        exit 1
    }
}

# Run one bench: log name, bench, then plusargs
run_bench() {
    log=$1
    name=$2
    shift 2
    "$build/$name/$name" "$@" > "$build/$log.log" 2>&1 || true
    if grep -q "^BENCH PASS" "$build/$log.log" && ! grep -q "^ERROR" "$build/$log.log"; then
        echo "PASS $log"
    else
        grep "^ERROR" "$build/$log.log" | head -10
        echo "FAIL $log"
        status=1
    fi
    grep -E "^[a-z_]+: " "$build/$log.log" || true
}

# Clock generator with the reset generator, from three random register states
build_bench clk_gen_tb $unit/clk_gen_tb.sv $clock_models \
    $rtl/clk_gen.sv $rtl/rst_gen.sv $rtl/sync_bit.sv $rtl/sync_reset.sv
for seed in 1 2 3; do
    run_bench clk_gen_seed$seed clk_gen_tb +verilator+seed+$seed +verilator+rand+reset+2
done

# The generator's synchronizer a cycle after (1) or before (-1) the reset
# generator's, on each edge of rst_n
for fall in -1 0 1; do
    for rise in -1 0 1; do
        if [ $fall -ne 0 ] || [ $rise -ne 0 ]; then
            run_bench clk_gen_fall${fall}_rise$rise clk_gen_tb +verilator+seed+4 +verilator+rand+reset+2 \
                +fall_skew=$fall +rise_skew=$rise
        fi
    done
done

# Clock generator and reset generator in four-state simulation
iverilog -g2012 -o "$build/clk_gen_xstart.vvp" -s clk_gen_xstart_tb \
    $unit/clk_gen_xstart_tb.sv $clock_models \
    $rtl/clk_gen.sv $rtl/rst_gen.sv $rtl/sync_bit.sv $rtl/sync_reset.sv
vvp -n "$build/clk_gen_xstart.vvp" > "$build/clk_gen_xstart.log" 2>&1 || true
if grep -q "^BENCH PASS" "$build/clk_gen_xstart.log"; then
    echo "PASS clk_gen_xstart"
else
    grep "^ERROR" "$build/clk_gen_xstart.log" | head -10
    echo "FAIL clk_gen_xstart"
    status=1
fi

# Reset generator
build_bench rst_gen_tb $unit/rst_gen_tb.sv $rtl/rst_gen.sv $rtl/sync_bit.sv $rtl/sync_reset.sv
run_bench rst_gen rst_gen_tb

# Spill unit with the clock and reset generators
build_bench spill_tb $unit/spill_tb.sv $clock_models \
    $rtl/clk_gen.sv $rtl/rst_gen.sv $rtl/spill.sv $rtl/sync_bit.sv $rtl/sync_reset.sv \
    $rtl/sram_2p_256x32.sv \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
for test in sparse full reset bypass; do
    run_bench spill_$test spill_tb +test=$test
done

# Whole chip lint, with the behavioural clock cells, pads and tie cells; the
# kit's SRAM models are not linted
printf '`verilator_config\nlint_off -file "%s/*"\n' "$sram" > "$build/kit.vlt"
chip_rtl=$(ls $rtl/*.sv | grep -v -E '/(clk_(buf|mux|inv|delay|gate)|pad_[a-z0-9]+)\.sv$')
if verilator --lint-only -Wno-TIMESCALEMOD --timescale 1ns/1ps \
    +define+FUNCTIONAL --top-module fce_chip "$build/kit.vlt" \
    $chip_rtl $clock_models $unit/pad_models.sv $unit/tie_models.sv \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    > "$build/fce_chip_lint.log" 2>&1; then
    echo "PASS fce_chip_lint"
else
    grep "^%" "$build/fce_chip_lint.log" | head -20
    echo "FAIL fce_chip_lint"
    status=1
fi

exit $status

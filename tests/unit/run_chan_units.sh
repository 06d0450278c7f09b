#!/bin/bash
# Builds and runs the unit testbenches of chan_rx, chan_queue and chan_ring
set -u

cd "$(dirname "$0")/../.."
out=${BUILD:-build/unit/chan}
mkdir -p "$out"
failures=0

# Lint
for unit in chan_rx chan_queue chan_ring; do
    verilator --lint-only -Wall -Wno-DECLFILENAME --top-module $unit \
        tests/unit/clk_gate_model.sv rtl/sync_bit.sv rtl/$unit.sv > "$out/$unit.lint.log" 2>&1
    if [ $? -eq 0 ]; then
        echo "PASS lint $unit"
    else
        echo "FAIL lint $unit (see $out/$unit.lint.log)"
        failures=$((failures + 1))
    fi
done

# build NAME TOP [verilator options]
build() {
    local name=$1
    local top=$2
    shift 2
    verilator --binary --timing -j 4 -Wno-fatal -Wno-DECLFILENAME --x-initial unique --x-assign unique \
        --top-module "$top" \
        --Mdir "$out/$name" -o "$name" "$@" > "$out/$name.build.log" 2>&1
    if [ $? -ne 0 ]; then
        echo "FAIL build $name (see $out/$name.build.log)"
        failures=$((failures + 1))
    fi
}

# run NAME SEED START, where START 0 starts every register at zero, 1 at one
# and 2 at random values
run() {
    local name=$1
    local seed=$2
    local start=$3
    local log="$out/$name.seed$seed.start$start.log"
    timeout 60 "$out/$name/$name" "+seed=$seed" "+verilator+rand+reset+$start" "+verilator+seed+$seed" > "$log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && tail -n 5 "$log" | grep -q "^BENCH PASS"; then
        echo "PASS $name seed $seed start $start ($(grep -c '^PASS' "$log") sections)"
    else
        echo "FAIL $name seed $seed start $start (exit $status, see $log)"
        grep "^FAIL" "$log"
        failures=$((failures + 1))
    fi
}

build chan_rx_tb chan_rx_tb tests/unit/chan_rx_tb.sv rtl/chan_rx.sv
build chan_queue_tb chan_queue_tb tests/unit/chan_queue_tb.sv tests/unit/clk_gate_model.sv rtl/chan_queue.sv
build chan_queue_tb_16 chan_queue_tb -GDEPTH=16 tests/unit/chan_queue_tb.sv tests/unit/clk_gate_model.sv rtl/chan_queue.sv
build chan_queue_tb_48 chan_queue_tb -GDEPTH=48 tests/unit/chan_queue_tb.sv tests/unit/clk_gate_model.sv rtl/chan_queue.sv
build chan_ring_tb chan_ring_tb tests/unit/chan_ring_tb.sv tests/unit/clk_gate_model.sv rtl/sync_bit.sv rtl/chan_ring.sv

for seed in 1 2 3; do
    run chan_rx_tb $seed 0
    run chan_queue_tb $seed 0
    run chan_ring_tb $seed 0
done
for seed in 4 5; do
    run chan_rx_tb $seed 2
    run chan_queue_tb $seed 2
    run chan_ring_tb $seed 2
done
run chan_rx_tb 6 1
run chan_queue_tb 6 1
run chan_ring_tb 6 1
run chan_queue_tb_16 1 2
run chan_queue_tb_48 1 2
for seed in 7 8 9 10; do
    run chan_ring_tb $seed 2
done

if [ $failures -ne 0 ]; then
    echo "chan units: $failures failures"
    exit 1
fi
echo "chan units: all passed"

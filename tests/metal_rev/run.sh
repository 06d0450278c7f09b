#!/bin/sh
# Chip testbench on a copy of the RTL with METAL_REV at 5, then two runs that must fail
# METAL_REV_OUT: build folder, build/metal_rev by default
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${METAL_REV_OUT:-$root/build/metal_rev}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
value=5
start=$(date +%s)

fail() {
    echo "metal-rev: FAIL $1"
    exit 1
}

# design.json order; the unit benches' pad models stand in for the pad
# wrappers because Verilator rejects the kit's inout pad pins.
files=$(${PYTHON:-python3} -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    "$root/design.json")

# Copy of the RTL: folder, then the files that replace their namesakes
copy_rtl() {
    folder=$1
    shift
    rm -rf "$folder"
    mkdir -p "$folder/rtl"
    for f in $files; do
        cp "$root/$f" "$folder/rtl/"
    done
    for f in "$@"; do
        cp "$f" "$folder/rtl/"
    done
}

# Build the chip testbench on a copied RTL folder
build_bench() {
    folder=$1
    rtl=""
    for f in $files; do
        case $f in
            rtl/pad_*) ;;
            *) rtl="$rtl $folder/rtl/$(basename "$f")" ;;
        esac
    done
    verilator --binary --timing -j 4 --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -DFUNCTIONAL --x-initial unique --x-assign unique \
        --top-module fce_chip_tb --Mdir "$folder/obj" -o bench \
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$root/tests/unit/pad_models.sv" \
        $rtl "$root/tb/fce_chip_tb.sv" > "$folder/build.log" 2>&1 ||
        fail "testbench build in $folder, see $folder/build.log"
}

# Capture test: bench folder, log name, expected metal_rev. The bench reads
# its programs from tests/cases, so it runs in the project folder.
run_capture() {
    log=$1/$2.log
    (cd "$root" && "$1/obj/bench" +verilator+seed+1 +test=capture +metal_rev=$3) > "$log" 2>&1 || true
}

# Value 5 with the matching expectation
rev=$out/rev$value
mkdir -p "$out"
sed "s/parameter logic \[2:0\] METAL_REV = 3'd0/parameter logic [2:0] METAL_REV = 3'd$value/" \
    "$root/rtl/fce_chip.sv" > "$out/fce_chip.sv"
cmp -s "$root/rtl/fce_chip.sv" "$out/fce_chip.sv" && fail "no METAL_REV default of 3'd0 found in fce_chip.sv"
copy_rtl "$rev" "$out/fce_chip.sv"
build_bench "$rev"
run_capture "$rev" capture $value
if grep -q "^BENCH PASS" "$rev/capture.log" && ! grep -q "BENCH FAIL" "$rev/capture.log"; then
    echo "metal-rev: PASS METAL_REV $value, +test=capture +metal_rev=$value"
else
    grep "BENCH FAIL" "$rev/capture.log" | head -5
    fail "METAL_REV $value, +test=capture +metal_rev=$value, see $rev/capture.log"
fi

# A run that must fail on exactly the metal_rev check: folder, log name,
# what it spoils, read value, expected value
expect_rejected() {
    log=$1/$2.log
    message="metal_rev (top segment bits 31:29) reads $4, expected $5"
    if grep -q "^BENCH PASS" "$log"; then
        fail "$3 passed"
    fi
    grep -q "^BENCH FAIL at [0-9.]* ns: $message" "$log" || fail "$3 failed without the metal_rev message, see $log"
    if grep "^BENCH FAIL at " "$log" | grep -v -q ": $message"; then
        fail "$3 failed for another reason, see $log"
    fi
    echo "metal-rev: PASS rejected $3: $message"
}

# Field unwired at value 5
unwired=$out/unwired
sed "s/shift <= {metal_rev, snapshot};/shift <= {3'd0, snapshot};/" "$root/rtl/ring_head.sv" > "$out/ring_head.sv"
cmp -s "$root/rtl/ring_head.sv" "$out/ring_head.sv" && fail "no metal_rev load found in ring_head.sv"
copy_rtl "$unwired" "$out/fce_chip.sv" "$out/ring_head.sv"
build_bench "$unwired"
run_capture "$unwired" capture $value
expect_rejected "$unwired" capture "unwired field" 0 $value

# Value 5 against an expectation of 0
run_capture "$rev" capture_expect0 0
expect_rejected "$rev" capture_expect0 "+metal_rev=0 on METAL_REV $value" $value 0

echo "metal-rev: PASS in $(($(date +%s) - start)) s"

#!/bin/sh
# Failure cases of the chain tracer and the shift bench on mini_chan.v
# SCAN_OUT: build folder, build/scan/selftest by default

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
out=${SCAN_OUT:-$root/build/scan/selftest}
python=${PYTHON:-python3}
tool="$python $here/scan_chain.py"
good=$here/mini_chan.v
failures=0

rm -rf "$out/cases" "$out/good" "$out/spoil" "$out/missing"
mkdir -p "$out/cases" || exit 1

fail() {
    echo "FAIL selftest $1: $2"
    failures=$((failures + 1))
}

# variant NAME SED_SCRIPT: a copy of the netlist that must differ from it
variant() {
    sed -e "$2" "$good" > "$out/cases/$1.v"
    if cmp -s "$good" "$out/cases/$1.v"; then
        fail "$1" "the edit did not take effect"
        return 1
    fi
    return 0
}

# expect_trace NAME PATTERN: the trace must fail with a line matching PATTERN
expect_trace() {
    $tool trace fce_chan "$out/cases/$1.v" --json "$out/cases/$1.json" > "$out/cases/$1.log" 2>&1
    status=$?
    line=$(grep "^FAIL .*$2" "$out/cases/$1.log" | head -1)
    if [ $status -ne 0 ] && [ -n "$line" ]; then
        echo "PASS selftest $1: $line"
    else
        fail "$1" "trace status $status, no FAIL line on '$2'"
        cat "$out/cases/$1.log"
    fi
}

# expect_shift NAME PATTERN: the shift of the variant against the good trace
# must fail with a line matching PATTERN
expect_shift() {
    dir=$out/cases/$1_shift
    if ! $tool bench "$out/good.json" "$out/cases/$1.v" --out "$dir" > "$dir.log" 2>&1 \
        || ! iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$dir/sim.vvp" $(cat "$dir/files.txt") \
            >> "$dir.log" 2>&1; then
        fail "$1" "bench or build failed, see $dir.log"
        return
    fi
    vvp -n "$dir/sim.vvp" > "$dir/sim.log" 2>&1
    line=$(grep "$2" "$dir/sim.log" | head -1)
    if grep -q "^BENCH FAIL" "$dir/sim.log" && [ -n "$line" ]; then
        echo "PASS selftest $1: $line"
    else
        fail "$1" "shift did not fail with '$2'"
        cat "$dir/sim.log"
    fi
}

# The good netlist traces and shifts
if ! SCAN_OUT=$out/good $here/run.sh fce_chan "$good" > "$out/good.log" 2>&1; then
    cat "$out/good.log"
    fail good "the good netlist does not pass"
fi
cp "$out/good/trace.json" "$out/good.json" 2>/dev/null

# Trace failures
variant fork '/u_a.f2/,/SCE/s/\.SCD(q1)/.SCD(q0)/' && expect_trace fork "forks at net q0"
variant broken '/u_b.f5/,/SCE/s/\.SCD(n4)/.SCD(d0)/' && expect_trace broken "broken after .u_b.f4"
variant elsewhere 's/\.X(scan_out\[0\])/.X(scan_out[9])/; s/\.Y(scan_out\[1\])/.Y(scan_out[0])/; s/\.X(scan_out\[9\])/.X(scan_out[1])/' \
    && expect_trace elsewhere "ends at scan_out\[1\] instead of scan_out\[0\]"
variant unchained 's/^endmodule/ sg13g2_sdfrbpq_1 \\u_x.f11  (.Q(), .CLK(clk_a), .D(q0), .RESET_B(core_rst_n), .SCD(1'"'"'b0), .SCE(scan_en));\nendmodule/' \
    && expect_trace unchained "1 scan flops on no chain"
variant clock 's/^endmodule/ sg13g2_inv_1 ci (.A(clk_a), .Y(clk_n));\nendmodule/; /u_d.f9/,/SCE/s/\.CLK(clk_a)/.CLK(clk_n)/' \
    && expect_trace clock "takes an inverted clock"
variant model 's/sg13g2_xor2_1 g1/sg13g2_xor9_1 g1/' && expect_trace model "no model for cell sg13g2_xor9_1"

# Shift failures against the good trace
variant inverted 's/sg13g2_buf_1 o0/sg13g2_inv_1 o0/; s/\.X(scan_out\[0\])/.Y(scan_out[0])/' \
    && expect_shift inverted "NOTE chain 0: output follows the input delayed by 8 cycles, inverted 1"
variant longer '/u_d.f8/,/SCE/s/\.SCD(scan_in\[1\])/.SCD(q7)/; /sg13g2_buf_1 o0/s/\.A(q7)/.A(q8)/' \
    && expect_shift longer "NOTE chain 0: output follows the input delayed by 9 cycles, inverted 0"
variant enable '/u_a.f2/,/SCE/s/\.SCE(scan_en)/.SCE(1'"'"'b0)/' && expect_shift enable "^FAIL chain 0:"
variant gate '/sg13g2_slgcp_1 cg/,/SCE/s/\.SCE(scan_en)/.SCE(1'"'"'b0)/' && expect_shift gate "^FAIL chain 0:"
if SCAN_OUT=$out/spoil $here/run.sh --spoil fce_chan "$good" > "$out/spoil.log" 2>&1; then
    echo "PASS selftest shorter: $(grep "^NOTE" "$out/spoil.log" | head -1)"
else
    cat "$out/spoil.log"
    fail shorter "the negative case of run.sh failed"
fi

# A missing netlist
if SCAN_OUT=$out/missing $here/run.sh fce_chan "$out/cases/none.v" > "$out/missing.log" 2>&1; then
    fail missing "run.sh passed without a netlist"
else
    echo "PASS selftest missing: $(head -1 "$out/missing.log")"
fi

if [ $failures -eq 0 ]; then
    echo "PASS scan selftest"
    exit 0
fi
echo "FAIL scan selftest: $failures cases"
exit 1

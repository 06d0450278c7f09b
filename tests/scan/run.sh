#!/bin/sh
# Scan shift simulation of a gate-level netlist in Icarus Verilog.
# usage: run.sh [--spoil] fce_chan NETLIST
#        run.sh [--spoil] fce_chip NETLIST PARTITION_NETLIST
# --spoil runs the negative case, which must fail on a copy of NETLIST whose
# chain skips one flop.
# SCAN_OUT: build folder, build/scan by default
# SCAN_JOBS: parallel simulations, each with its own share of the chains (4)
# SCAN_FULL=1: simulate every instance in one run, not only the shift cones
# SCAN_TIMEOUT: limit per simulation in seconds (1800)
# SCAN_STITCH: the stitcher's scan_chains.txt for NETLIST, compared when given

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
out=${SCAN_OUT:-$root/build/scan}
python=${PYTHON:-python3}
jobs=${SCAN_JOBS:-4}
limit=${SCAN_TIMEOUT:-1800}
tool="$python $here/scan_chain.py"

spoil=0
if [ "$1" = "--spoil" ]; then
    spoil=1
    shift
fi
level=$1
netlist=$2
partition=$3
case "$level" in
    fce_chan) [ $# -eq 2 ] || { echo "usage: run.sh [--spoil] fce_chan NETLIST"; exit 2; } ;;
    fce_chip) [ $# -eq 3 ] || { echo "usage: run.sh [--spoil] fce_chip NETLIST PARTITION_NETLIST"; exit 2; } ;;
    *) echo "usage: run.sh [--spoil] fce_chan|fce_chip NETLIST [PARTITION_NETLIST]"; exit 2 ;;
esac
for file in $netlist $partition; do
    if [ ! -f "$file" ]; then
        echo "FAIL missing netlist $file"
        exit 1
    fi
done
for command in "$python" iverilog vvp timeout; do
    if ! command -v "$command" > /dev/null; then
        echo "FAIL no $command on the path"
        exit 1
    fi
done
mkdir -p "$out" || exit 1
full=""
[ "${SCAN_FULL:-0}" = "1" ] && { full="--full"; jobs=1; }
stitch=""
[ -n "${SCAN_STITCH:-}" ] && stitch="--stitch $SCAN_STITCH"

# One simulation: bench, build and shift of the chains in a comma list
# simulate DIR TRACE NETLIST CHAINS, verdict in DIR/verdict
simulate() {
    dir=$1
    mkdir -p "$dir"
    echo "FAIL" > "$dir/verdict"
    if ! $tool bench "$2" "$3" $partition --chains "$4" $full --out "$dir" > "$dir/bench.log" 2>&1; then
        cat "$dir/bench.log"
        echo "FAIL chains $4: bench not written"
        return
    fi
    if ! iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$dir/sim.vvp" \
        $(cat "$dir/files.txt") > "$dir/build.log" 2>&1; then
        grep -v "sorry:" "$dir/build.log" | head -20
        echo "FAIL chains $4: build"
        return
    fi
    start=$(date +%s)
    timeout "$limit" vvp -n "$dir/sim.vvp" > "$dir/sim.log" 2>&1
    status=$?
    end=$(date +%s)
    grep -E "^(PASS|FAIL|NOTE|SUMMARY) " "$dir/sim.log"
    echo "chains $4: shift simulation took $((end - start)) s, log $dir/sim.log"
    if [ $status -eq 124 ]; then
        echo "FAIL chains $4: simulation stopped after $limit s"
    elif [ $status -ne 0 ]; then
        echo "FAIL chains $4: vvp exit status $status"
    elif grep -q "^BENCH PASS" "$dir/sim.log" && ! grep -q "^FAIL " "$dir/sim.log"; then
        echo "PASS" > "$dir/verdict"
    fi
}

# Every chain in one of the parallel simulations
# shift NAME TRACE NETLIST, sets verdict and leaves the log in $out/NAME.log
shift_all() {
    count=$($python -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["chains"]))' "$2")
    [ "$jobs" -gt "$count" ] && jobs=$count
    job=0
    while [ $job -lt "$jobs" ]; do
        chains=$($python -c 'import sys; print(",".join(str(c) for c in range(int(sys.argv[1]), int(sys.argv[2]), int(sys.argv[3]))))' \
            $job "$count" "$jobs")
        simulate "$out/$1_$job" "$2" "$3" "$chains" > "$out/$1_$job.log" 2>&1 &
        job=$((job + 1))
    done
    wait
    verdict=PASS
    job=0
    while [ $job -lt "$jobs" ]; do
        cat "$out/$1_$job.log"
        [ "$(cat "$out/$1_$job/verdict")" = "PASS" ] || verdict=FAIL
        job=$((job + 1))
    done
    passed=$(cat "$out/$1"_*/sim.log 2>/dev/null | grep -c "^PASS chain ")
    [ "$passed" -eq "$count" ] || verdict=FAIL
    echo "SUMMARY $1 $level: $passed of $count chains shift as traced"
}

echo "trace $level $netlist $partition"
$tool trace "$level" "$netlist" $partition $stitch --json "$out/trace.json" | tee "$out/trace.log"
if ! grep -q "^PASS trace " "$out/trace.log"; then
    echo "FAIL scan $level: chains do not trace"
    exit 1
fi
rm -rf "$out"/shift_* "$out"/spoiled_*

if [ $spoil -eq 0 ]; then
    shift_all shift "$out/trace.json" "$netlist"
    echo "$verdict scan $level"
    [ "$verdict" = "PASS" ]
    exit $?
fi

# Negative case: one flop skipped
bad=$out/spoiled_$(basename "$netlist")
$tool spoil "$out/trace.json" "$netlist" --out "$bad" || { echo "FAIL negative: netlist not spoiled"; exit 1; }
if cmp -s "$netlist" "$bad"; then
    echo "FAIL negative: spoiled netlist equals the original"
    exit 1
fi
diff "$netlist" "$bad" | head -4
chain=$($python -c 'import json, sys; print(json.load(open(sys.argv[1]))["chain"])' "$bad.json")

echo "trace of the spoiled netlist"
$tool trace "$level" "$bad" $partition $stitch --json "$out/spoiled_trace.json" > "$out/spoiled_trace.log"
cat "$out/spoiled_trace.log"
traced=FAIL
grep -q "^PASS trace " "$out/spoiled_trace.log" && traced=PASS

echo "shift of the spoiled netlist against the original trace"
shift_all spoiled "$out/trace.json" "$bad"
caught=$(cat "$out"/spoiled_*/sim.log | grep -c "^FAIL chain $chain:")
others=$(cat "$out"/spoiled_*/sim.log | grep -c "^FAIL chain ")
if [ "$traced" = "FAIL" ] && [ "$verdict" = "FAIL" ] && [ "$caught" -eq 1 ] && [ "$others" -eq 1 ]; then
    echo "PASS negative $level: the trace and the shift of chain $chain both fail on the spoiled netlist"
    exit 0
fi
echo "FAIL negative $level: spoiled netlist not caught (trace $traced, shift $verdict, chain $chain failures $caught of $others)"
exit 1

#!/bin/sh
# Four-state reset check of fce_chip in Icarus Verilog.
# FOUR_STATE_RTL: a folder whose files replace those of the same name in rtl/
# FOUR_STATE_OUT: build folder, build/four_state by default
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/four_state
out=${FOUR_STATE_OUT:-$root/build/four_state}
overlay=${FOUR_STATE_RTL:-}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog

mkdir -p "$out"

# design.json order
rtl=""
for f in $(${PYTHON:-python3} -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json"); do
    name=$(basename "$f")
    if [ -n "$overlay" ] && [ -f "$overlay/$name" ]; then
        echo "using $overlay/$name"
        rtl="$rtl $overlay/$name"
    else
        rtl="$rtl $root/$f"
    fi
done

# The bench comes first so that its timescale reaches the RTL. The standard
# cells need the kit's UDP file next to them.
start=$(date +%s)
if ! iverilog -g2012 -DFUNCTIONAL -o "$out/fce_chip_x_tb.vvp" -s fce_chip_x_tb \
    "$here/fce_chip_x_tb.sv" $rtl \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    > "$out/build.log" 2>&1; then
    grep -v "sorry:" "$out/build.log" | head -20
    echo "FAIL build"
    exit 1
fi

vvp -n "$out/fce_chip_x_tb.vvp" > "$out/sim.log" 2>&1 || true
end=$(date +%s)

grep -E "^ERROR" "$out/sim.log" | head -20 || true
grep -E "^(PASS|FAIL) " "$out/sim.log" || true
grep -E "^releases " "$out/sim.log" || true
echo "four-state run took $((end - start)) s, log $out/sim.log"
if grep -q "^BENCH PASS" "$out/sim.log" && ! grep -q "^FAIL " "$out/sim.log"; then
    echo "PASS fce_chip_x"
else
    echo "FAIL fce_chip_x"
    exit 1
fi

#!/usr/bin/env bash
# Seal ring and density fill for the chip GDS
set -euo pipefail

usage() {
  echo "usage: $0 --gds IN.gds --top CELL --out OUT.gds [--die 'X0 Y0 X1 Y1'] [--work DIR] [--threads N]" >&2
  exit 2
}

fail() {
  echo "finish: $*" >&2
  exit 1
}

gds= top= out= die= work= threads=4
while [ $# -gt 0 ]; do
  case $1 in
    --gds) gds=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --die) die=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$gds" ] && [ -n "$top" ] && [ -n "$out" ] || usage

here=$(cd "$(dirname "$0")" && pwd)
python=${PYTHON_EXE:-python3}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout
sealring=$kit/tech/scripts/sealring.py
work=${work:-$(dirname "$out")/finish}

# Inputs and tools
[ -f "$gds" ] || fail "no input GDS $gds"
[ -f "$sealring" ] || fail "no seal ring script $sealring"
command -v klayout > /dev/null || fail "no klayout"
"$python" -c "import klayout.db" 2> /dev/null || fail "$python has no klayout module"
mkdir -p "$work" "$(dirname "$out")"
rm -f "$out"

# Die
if [ -z "$die" ]; then
  die=$("$python" "$here/fill.py" --gds "$gds" --top "$top" --print-die) || fail "no die from $gds"
fi
read -r x0 y0 x1 y1 extra <<< "$die"
[ -n "$y1" ] && [ -z "$extra" ] || fail "die must be X0 Y0 X1 Y1, got '$die'"
width=$(awk -v a="$x0" -v b="$x1" 'BEGIN { print b - a }')
height=$(awk -v a="$y0" -v b="$y1" 'BEGIN { print b - a }')
echo "finish: $top die $x0 $y0 $x1 $y1 ($width x $height um)"

# Seal ring from the kit
# The kit's sealring.py lays its width along y, so width and height are
# passed crossed. fill.py checks the ring's boundary against the die, which
# catches a change of that behaviour.
seal=$work/seal_ring.gds
rm -f "$seal"
start=$(date +%s)
PDK=ihp-sg13g2 KLAYOUT_PATH=$kit klayout -n sg13g2 -zz -r "$sealring" \
  -rd width="$height" -rd height="$width" -rd offset_x="$x0" -rd offset_y="$y0" \
  -rd output="$seal" > "$work/seal_ring.log" 2>&1 || fail "sealring.py failed, see $work/seal_ring.log"
[ -s "$seal" ] || fail "sealring.py wrote no $seal"
echo "finish: seal ring in $(( $(date +%s) - start )) s"

# Fill
# The output is written beside its final name and moved there only when
# every step has passed.
partial=$out.partial.gds
rm -f "$partial"
trap 'rm -f "$partial"' EXIT
start=$(date +%s)
"$python" "$here/fill.py" --gds "$gds" --top "$top" --seal "$seal" --out "$partial" \
  --die $x0 $y0 $x1 $y1 --threads "$threads" 2>&1 | tee "$work/fill.log" || fail "fill.py failed, see $work/fill.log"
[ -s "$partial" ] || fail "fill.py wrote no $partial"
mv "$partial" "$out"
echo "finish: fill in $(( $(date +%s) - start )) s, wrote $out"

#!/usr/bin/env bash
# Finishing of a small made-up chip, and the inputs it must refuse
set -uo pipefail

[ $# -eq 1 ] || { echo "usage: $0 WORK_DIR" >&2; exit 2; }
work=$1
here=$(cd "$(dirname "$0")" && pwd)
python=${PYTHON_EXE:-python3}
stdcells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
rm -rf "$work"
mkdir -p "$work"

# Test chips
# A 600 x 800 um die with rows of kit cells and some wires, and the same
# content on a die turned by 90 degrees.
"$python" - "$stdcells" "$work" <<'EOF' || exit 1
import sys
import klayout.db as db

stdcells, work = sys.argv[1:]
for name, width, height in (("chip", 600, 800), ("turned", 800, 600)):
    layout = db.Layout()
    layout.read(stdcells)
    top = layout.create_cell("test_top")
    top.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, width, height))
    masters = [layout.cell(n).cell_index() for n in ("sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_dfrbp_1")]
    for row in range(40):
        x = 150.0
        while x < 400:
            master = masters[int(x) % 3]
            y = 150 + row * 3.78 + (3.78 if row % 2 else 0)
            top.insert(db.DCellInstArray(master, db.DTrans(0, row % 2 == 1, x, y)))
            x += layout.cell(master).dbbox().width()
    for index in range(30):
        top.shapes(layout.layer(10, 0)).insert(db.DBox(160 + index * 8, 140, 160.2 + index * 8, 320))
        top.shapes(layout.layer(30, 0)).insert(db.DBox(140, 160 + index * 5, 420, 160.2 + index * 5))
    top.shapes(layout.layer(134, 0)).insert(db.DBox(100, 400, 500, 410))
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write("%s/%s.gds" % (work, name))
EOF

passed=0
failed=0

# Expect the command to pass (0) or fail (1) with a given message
expect() {
  local want=$1 message=$2 name=$3
  shift 3
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$want" = 0 ] && [ $status -eq 0 ]; then
    echo "pass: $name"
    passed=$((passed + 1))
  elif [ "$want" = 1 ] && [ $status -ne 0 ] && grep -q "$message" "$work/$name.log"; then
    echo "pass: $name (refused: $message)"
    passed=$((passed + 1))
  else
    echo "FAIL: $name (exit $status), see $work/$name.log"
    failed=$((failed + 1))
  fi
}

finish=$here/finish.sh
expect 0 "" finished \
  "$finish" --gds "$work/chip.gds" --top test_top --out "$work/finished.gds" --work "$work/finish"
expect 1 "no input GDS" missing_input \
  "$finish" --gds "$work/none.gds" --top test_top --out "$work/none_out.gds" --work "$work/none"
expect 1 "no cell other_top" missing_top \
  "$finish" --gds "$work/chip.gds" --top other_top --out "$work/top_out.gds" --work "$work/top"
expect 1 "differs from the outline" wrong_die \
  "$finish" --gds "$work/chip.gds" --top test_top --out "$work/die_out.gds" --die "0 0 600 700" --work "$work/die"
expect 1 "already holds EdgeSeal" sealed_twice \
  "$finish" --gds "$work/finished.gds" --top test_top --out "$work/twice_out.gds" --work "$work/twice"
expect 1 "does not match the die" seal_turned \
  "$python" "$here/fill.py" --gds "$work/turned.gds" --top test_top --seal "$work/finish/seal_ring.gds" \
  --out "$work/turned_out.gds"

# The finished chip holds the seal ring and fill on every filled layer
expect 0 "" finished_layers "$python" - "$work/finished.gds" <<'EOF'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("test_top")
for layer in ((39, 0), (1, 22), (5, 22), (8, 22), (10, 22), (30, 22), (50, 22), (67, 22), (126, 22), (134, 22)):
    index = layout.find_layer(*layer)
    if index is None or db.Region(top.begin_shapes_rec(index)).is_empty():
        sys.exit("no shapes on %d/%d" % layer)
EOF

for partial in "$work"/*.partial.gds; do
  [ -e "$partial" ] && { echo "FAIL: $partial left behind"; failed=$((failed + 1)); }
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

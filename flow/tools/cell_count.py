"""Cell counts of a synthesized block from Yosys's stat report."""

import re
import sys


def main():
    text = open(sys.argv[1]).read()
    if "=== design hierarchy ===" in text:
        text = text.split("=== design hierarchy ===", 1)[1]
    counts = {}
    for count, name in re.findall(r"^\s+(\d+)\s+\S+\s+(\w+)\s*$", text, re.M):
        if name.startswith("sg13g2_IOPad"):
            continue
        if name.startswith("sg13g2_") or name.startswith("RM_IHPSG13"):
            counts[name] = counts.get(name, 0) + int(count)
    if not counts:
        sys.exit("cell_count: no cells found in the report")

    macros = sum(n for name, n in counts.items() if name.startswith("RM_IHPSG13"))
    cells = sum(counts.values()) - macros
    buffers = sum(n for name, n in counts.items() if re.match(r"sg13g2_buf_\d+$", name))
    ties = sum(n for name, n in counts.items() if name in ("sg13g2_tiehi", "sg13g2_tielo"))
    flops = sum(n for name, n in counts.items() if re.match(r"sg13g2_s?df", name))
    gates = counts.get("sg13g2_slgcp_1", 0)

    rows = [
        ("standard cells", cells),
        ("without buffers and ties", cells - buffers - ties),
        ("buffers", buffers),
        ("ties", ties),
        ("flip-flops", flops),
        ("clock gates", gates),
        ("SRAMs", macros),
    ]
    for label, value in rows:
        print(f"{label:26s} {value:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

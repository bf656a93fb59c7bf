# ----------------------------------------------------------------------------
# count_cells.py  Mapped cell count of one level after synthesis
# ----------------------------------------------------------------------------

import re
import sys

# Synthesis buffers are removed at the floorplan, and macros and hardened
# blocks are counted apart.
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
SUMMARY = {"cells", "wires", "ports", "bits"}


def module_cells(lines, module):
    start = None
    for index, line in enumerate(lines):
        if line.strip() == f"=== {module} ===":
            start = index
    if start is None:
        sys.exit(f"count_cells.py: no statistics for module {module}")
    cells = {}
    for line in lines[start + 1:]:
        if line.startswith("==="):
            break
        match = re.match(r"^\s+(\d+)\s+\S+\s+(\S+)\s*$", line)
        if match and match.group(2) not in SUMMARY and not match.group(2).startswith("$"):
            cells[match.group(2)] = int(match.group(1))
    if not cells:
        sys.exit(f"count_cells.py: module {module} lists no cells")
    return cells


def main():
    report, module = sys.argv[1], sys.argv[2]
    with open(report) as stat:
        cells = module_cells(stat.read().splitlines(), module)

    buffers = sum(count for name, count in cells.items() if BUFFER.match(name))
    blocks = {name: count for name, count in cells.items() if not name.startswith("sg13g2_")}
    flops = sum(count for name, count in cells.items() if re.match(r"^sg13g2_s?df", name))
    logic = sum(cells.values()) - buffers - sum(blocks.values())

    print(f"{module}: {logic} cells without synthesis buffers ({buffers} buffers left out), {flops} flops")
    for name, count in sorted(blocks.items()):
        print(f"{module}: {count} x {name}")


if __name__ == "__main__":
    main()

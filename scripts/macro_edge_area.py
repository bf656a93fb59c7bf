# ----------------------------------------------------------------------------
# macro_edge_area.py  Metal3 minimum area along hardened block edges
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

# The top's DRC run sees a hardened block only near its edges, without the
# block's via cells, so a Metal3 wire end there can read below the minimum
# area although its via enclosure completes it. This check merges the
# complete layout of every block instance in a band along its edges and
# holds each Metal3 polygon to the kit's minimum area (M3.d). Polygons that
# reach out of the band are measured in part, which can only fail them.
parser = argparse.ArgumentParser(description="Metal3 minimum area along the edges of block instances")
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("block")
parser.add_argument("--band", type=float, default=5.0, help="band width inside each edge, um")
parser.add_argument("--min-area", type=float, default=0.144, help="um2")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
block = layout.cell(arguments.block)
if top is None or block is None:
    sys.exit(f"FAIL: no cell {arguments.top} or {arguments.block} in {arguments.gds}")
metal3 = layout.find_layer(30, 0)
if metal3 is None:
    sys.exit("FAIL: no Metal3 (30/0) in the layout")

instances = [instance for instance in top.each_inst() if instance.cell_index == block.cell_index()]
if not instances:
    sys.exit(f"FAIL: {arguments.top} has no instance of {arguments.block}")

band = int(round(arguments.band / layout.dbu))
failures = 0
checked = 0
for instance in instances:
    outline = instance.bbox()
    edges = db.Region(outline) - db.Region(outline.enlarged(-band, -band))
    shapes = db.Region()
    for box in edges.each():
        shapes += db.Region(top.begin_shapes_rec_touching(metal3, box.bbox()))
    polygons = shapes.merged().interacting(edges)
    checked += polygons.count()
    for polygon in polygons.each():
        area = polygon.area() * layout.dbu ** 2
        if area < arguments.min_area - 1e-9:
            failures += 1
            print(f"FAIL: Metal3 polygon of {area:.4f} um2 at {polygon.bbox().to_dtype(layout.dbu)}")
    print(f"{arguments.block} at {outline.to_dtype(layout.dbu).p1}: {polygons.count()} Metal3 polygons in the edge band")

verdict = "PASS" if failures == 0 and checked > 0 else "FAIL"
print(f"MACRO-EDGE-AREA {verdict}: {checked} polygons, {failures} under {arguments.min_area} um2")
sys.exit(verdict != "PASS")

# ----------------------------------------------------------------------------
# check_tm2_spacing.py  TopMetal2 wide-line spacing of a GDS
# ----------------------------------------------------------------------------

import sys

import klayout.db as db

# The kit's TM2.bR: two TopMetal2 lines stand at least 5 um apart where one
# of them is wider than 5 um and they run side by side for more than 50 um.
# The kit's deck leaves the rule out of its default run, so it is measured
# here on the merged TopMetal2 of the whole layout, slices included.
TOPMETAL2 = (134, 0)
WIDE = 5.0
SPACE = 5.0
RUN = 50.0
NEAR = 50.0


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: check_tm2_spacing.py GDS [TOPCELL]")
    layout = db.Layout()
    layout.read(sys.argv[1])
    if len(sys.argv) == 3:
        top = layout.cell(sys.argv[2])
        if top is None:
            sys.exit(f"check_tm2_spacing: no cell {sys.argv[2]} in {sys.argv[1]}")
    else:
        top = layout.top_cell()
    dbu = layout.dbu
    layer = layout.find_layer(*TOPMETAL2)

    # Merged TopMetal2
    metal = db.Region()
    if layer is not None:
        metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()

    # Wide lines: what stays after shrinking by half the width and growing back
    half = round(WIDE / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    wide.merge()

    # Every line beside a wide line with more than 50 um of parallel run,
    # measured out to 50 um. Shielding is off: each wide line also lies in
    # the merged metal, whose coincident edges would hide its neighbours.
    pairs = metal.separation_check(wide, round(NEAR / dbu), False, db.Metrics.Projection, None,
                                   round(RUN / dbu) + 1, None, False)
    # Each pair of wide lines shows once from either side.
    found = {}
    for pair in pairs.each():
        box = pair.bbox()
        found[(box.left, box.bottom, box.right, box.top)] = pair.distance() * dbu
    spaces = list(found.values())
    violations = sorted((space, box) for box, space in found.items() if space < SPACE)

    print(f"TopMetal2: {metal.count()} shapes, {wide.count()} wider than {WIDE:g} um")
    if spaces:
        print(f"Closest pair beside a wide line with over {RUN:g} um of run: {min(spaces):.3f} um")
    else:
        print(f"No line within {NEAR:g} um of a wide line over {RUN:g} um of run")
    if layer is None or metal.is_empty():
        print(f"FAIL: no TopMetal2 in {sys.argv[1]}")
        sys.exit(1)
    if violations:
        print(f"FAIL: {len(violations)} pairs closer than {SPACE:g} um, closest {violations[0][0]:.3f} um")
        for space, (left, bottom, right, top) in violations[:10]:
            print(f"  at ({left * dbu:.2f}, {bottom * dbu:.2f}) to ({right * dbu:.2f}, {top * dbu:.2f}): {space:.3f} um")
        sys.exit(1)
    print("check_tm2_spacing: TM2.bR holds")


if __name__ == "__main__":
    main()

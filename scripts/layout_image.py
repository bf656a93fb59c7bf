# ----------------------------------------------------------------------------
# layout_image.py  Floorplan picture of a routed block
# ----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Image size
WIDE_LIMIT_PX = 1000
TALL_LIMIT_PX = 900
SIZE_LIMIT    = 300_000

# Sizes in pixels of the finished image
MARGIN_PX     = 64
PIN_LENGTH_PX = 8
PIN_WIDTH_PX  = 1.2
BIN_PX        = 5
BLOCK_TEXT_PX = 26
TEXT_PX       = 13
EDGE_LABEL_PX = 35
SIDE_LABEL_PX = 12

# Half size of the square that stands for a marked cell
MARK_PX = 2

# Hershey sans serif, and its advance a character in text heights
TEXT_FONT    = 2
TEXT_ADVANCE = 0.82

# Layers from the back to the front: fill and frame colour
LAYERS = {
    "die":        ("#f4f4f4", "#505050"),
    "density_1":  ("#eef5e8", None),
    "density_2":  ("#d5e8c6", None),
    "density_3":  ("#b3d49c", None),
    "density_4":  ("#8abb6b", None),
    "block":      ("#dae6f5", "#2c5a8c"),
    "bank":       ("#aac0dd", "#2c4a70"),
    "pin_input":  ("#1f4e9c", None),
    "pin_output": ("#d2691e", None),
    "pin_inout":  ("#7a3e9d", None),
    "pin_clock":  ("#d01c1c", None),
    "marked":     ("#c2185b", None),
    "scale":      ("#303030", None),
    "block_text": ("#dae6f5", None),
    "bank_text":  ("#aac0dd", None),
    "pin_text":   ("#ffffff", None),
}

# Text takes one colour. Each text layer has the colour of what lies under
# it, because the view marks the origin of a text with a dot in that colour.
TEXT_COLOUR = "#1c2e45"

# Share of a bin covered by standard cells, lower bound of each shade
DENSITY_STEPS = (0.02, 0.15, 0.30, 0.50)

LEGEND = (
    ("pin_input",  "input pin"),
    ("pin_output", "output pin"),
    ("pin_clock",  "clock pin"),
    ("density_3",  "standard cells"),
)


# ============================================================================
# LEF and DEF
# ============================================================================

def read_macros(lef_files):
    macros = {}
    for path in lef_files:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return macros


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if start is None:
        return ""
    return text[start.end():text.index(f"END {name}", start.end())]


POINT     = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
COMPONENT = re.compile(rf"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+{POINT}\s+(\w+)")
PLACEMENT = re.compile(rf"\+\s+(?:PLACED|FIXED|COVER)\s+{POINT}")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(rf"DIEAREA\s*{POINT}\s*{POINT}", text).groups()]

    components = [(name, master, int(x) / units, int(y) / units, orient)
                  for name, master, x, y, orient in COMPONENT.findall(section(text, "COMPONENTS"))]

    # Clock ports: pins on a net of use CLOCK
    clocks = set()
    for entry in section(text, "NETS").split(";"):
        if re.search(r"\+\s+USE CLOCK", entry):
            clocks.update(re.findall(r"\(\s*PIN\s+(\S+)\s*\)", entry))

    pins = []
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = PLACEMENT.search(entry)
        if name is None or place is None or re.search(r"USE (POWER|GROUND)", entry):
            continue
        direction = re.search(r"DIRECTION (\w+)", entry)
        kind = "clock" if name.group(1) in clocks else (direction.group(1) if direction else "INOUT").lower()
        pins.append((name.group(1).replace("\\", ""), kind, int(place.group(1)) / units, int(place.group(2)) / units))
    return die, components, pins


# ============================================================================
# Labels
# ============================================================================

def block_label(name):
    bank = re.search(r"bank\\?\[(\d+)\\?\]", name)
    if bank:
        return f"bank {bank.group(1)}"
    return name.replace("\\", "")


# Runs of neighbouring pins along one edge, at position "along": one run a
# bus, with neighbouring runs shorter than "shortest" joined under the
# prefix of their names.
def pin_runs(pins, along, shortest):
    runs = []
    for pin in pins:
        bus = re.sub(r"\[\d+\]$", "", pin[0])
        if runs and runs[-1]["bus"] == bus:
            runs[-1]["pins"].append(pin)
        else:
            runs.append({"bus": bus, "pins": [pin]})
    for run in runs:
        indices = [re.search(r"\[(\d+)\]$", pin[0]) for pin in run["pins"]]
        run["text"] = run["bus"]
        if len(run["pins"]) > 1 and all(indices):
            run["text"] = f"{run['bus']}[{indices[0].group(1)}:{indices[-1].group(1)}]"
        run["short"] = run["pins"][-1][along] - run["pins"][0][along] < shortest
        run["prefix"] = run["bus"].split("_")[0]
        run["joins"] = run["short"]

    joined = []
    for run in runs:
        previous = joined[-1] if joined else None
        if previous and run["joins"] and previous["joins"] and previous["prefix"] == run["prefix"]:
            previous["pins"] += run["pins"]
            previous["text"] = run["prefix"]
            previous["short"] = previous["pins"][-1][along] - previous["pins"][0][along] < shortest
        else:
            joined.append(dict(run))
    return joined


# ============================================================================
# Picture
# ============================================================================

def main():
    arguments = sys.argv[1:]
    marked = set()
    # --mark FILE names cells, one a line, to be drawn in a colour of their own
    if arguments[0] == "--mark":
        marked = {line.strip() for line in open(arguments[1]) if line.strip()}
        arguments = arguments[2:]
    def_file, png = arguments[0], arguments[1]
    macros = read_macros(arguments[2:])
    die, components, pins = read_def(def_file)
    die_box = db.DBox(*die)

    # Scale: a wide block fills the width, a tall one the height
    if die_box.width() >= die_box.height():
        scale = die_box.width() / (WIDE_LIMIT_PX - 2 * MARGIN_PX)
    else:
        scale = die_box.height() / (TALL_LIMIT_PX - 2 * MARGIN_PX)
    image_box = die_box.enlarged(MARGIN_PX * scale, MARGIN_PX * scale)

    layout = db.Layout()
    layout.dbu = 0.001
    dbu = layout.dbu
    picture = layout.create_cell("picture")
    regions = {name: db.Region() for name in LAYERS}
    shapes = {name: picture.shapes(layout.layer(index, 0)) for index, name in enumerate(LAYERS)}

    def add_box(layer, box):
        regions[layer].insert(db.Box(round(box.left / dbu), round(box.bottom / dbu),
                                     round(box.right / dbu), round(box.top / dbu)))

    def add_text(layer, text, x, y, height_px):
        label = db.Text(text, db.Trans(db.Point(round(x / dbu), round(y / dbu))), round(height_px * scale / dbu),
                        TEXT_FONT)
        label.halign = db.Text.HAlignCenter
        label.valign = db.Text.VAlignCenter
        shapes[layer].insert(label)

    def text_width(text):
        return TEXT_ADVANCE * TEXT_PX * scale * len(text)

    add_box("die", die_box)

    # Macros, and the standard cell area of each bin
    bin_um = round(BIN_PX * scale, 3)
    columns = int(die_box.width() / bin_um) + 1
    rows = int(die_box.height() / bin_um) + 1
    cell_area = [[0.0] * columns for row in range(rows)]
    for name, master, x, y, orient in components:
        macro = macros.get(master)
        if macro is None:
            continue
        width, height = macro["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if macro["class"].startswith("BLOCK"):
            layer = "bank" if master.startswith("RM_") else "block"
            add_box(layer, box)
            add_text(f"{layer}_text", block_label(name), box.center().x, box.center().y, BLOCK_TEXT_PX)
        elif macro["class"].startswith("CORE") and "SPACER" not in macro["class"]:
            if name.replace("\\", "") in marked:
                add_box("marked", box.enlarged(MARK_PX * scale, MARK_PX * scale))
            column = min(columns - 1, int((box.center().x - die_box.left) / bin_um))
            row = min(rows - 1, int((box.center().y - die_box.bottom) / bin_um))
            cell_area[row][column] += box.area()

    # Standard cells as shades of density, each bin averaged with its
    # neighbours, since a bin holds only two or three cell rows
    for row in range(rows):
        for column in range(columns):
            around = [cell_area[r][c] for r in range(max(0, row - 1), min(rows, row + 2))
                      for c in range(max(0, column - 1), min(columns, column + 2))]
            share = sum(around) / len(around) / (bin_um * bin_um)
            step = sum(share >= bound for bound in DENSITY_STEPS)
            if step:
                left = die_box.left + column * bin_um
                bottom = die_box.bottom + row * bin_um
                add_box(f"density_{step}", db.DBox(left, bottom, left + bin_um, bottom + bin_um).enlarged(dbu, dbu))

    # Pins, each a tick outward from its edge
    length = PIN_LENGTH_PX * scale
    half = PIN_WIDTH_PX * scale / 2
    edges = {"south": [], "north": [], "west": [], "east": []}
    for name, kind, x, y in pins:
        distances = {"south": y - die_box.bottom, "north": die_box.top - y,
                     "west": x - die_box.left, "east": die_box.right - x}
        edge = min(distances, key=distances.get)
        edges[edge].append((name, kind, x, y))
        ticks = {
            "south": db.DBox(x - half, die_box.bottom - length, x + half, die_box.bottom),
            "north": db.DBox(x - half, die_box.top, x + half, die_box.top + length),
            "west":  db.DBox(die_box.left - length, y - half, die_box.left, y + half),
            "east":  db.DBox(die_box.right, y - half, die_box.right + length, y + half),
        }
        add_box(f"pin_{kind}", ticks[edge])

    # Pin labels: clock pins first, then the longest runs, each on the
    # first of two lines where it overlaps no other label
    for edge, placed in edges.items():
        flat = edge in ("south", "north")
        along = 2 if flat else 3
        shortest = (EDGE_LABEL_PX if flat else SIDE_LABEL_PX) * scale
        runs = pin_runs(sorted(placed, key=lambda pin: pin[along]), along, shortest)
        runs = [run for run in runs if run["pins"][0][1] == "clock" or not run["short"]]
        runs.sort(key=lambda run: (run["pins"][0][1] != "clock", run["pins"][0][along] - run["pins"][-1][along]))
        taken = []
        for run in runs:
            middle = (run["pins"][0][along] + run["pins"][-1][along]) / 2
            extent = text_width(run["text"]) / 2 + 0.8 * TEXT_PX * scale if flat else 0.55 * TEXT_PX * scale
            for line in (0, 1):
                span = (line, middle - extent, middle + extent)
                if all(other[0] != line or span[2] < other[1] or span[1] > other[2] for other in taken):
                    taken.append(span)
                    break
            else:
                continue
            away = length + (0.9 + 1.2 * line) * TEXT_PX * scale
            if edge == "south":
                add_text("pin_text", run["text"], middle, die_box.bottom - away, TEXT_PX)
            elif edge == "north":
                add_text("pin_text", run["text"], middle, die_box.top + away, TEXT_PX)
            else:
                away = length + 0.3 * TEXT_PX * scale + text_width(run["text"]) / 2
                x = die_box.left - away if edge == "west" else die_box.right + away
                add_text("pin_text", run["text"], x, middle, TEXT_PX)

    # Legend in the top margin, each row filled from the west, and a scale
    # bar at the east end of the last row
    swatch = TEXT_PX * scale
    bar = max(step for step in (100, 200, 500, 1000, 2000) if step <= die_box.width() / 4)
    bar_text = f"{bar // 1000} mm" if bar >= 1000 else f"{bar} um"
    bar_width = bar + swatch + text_width(bar_text)
    legend_rows = [[]]
    used = 0.0
    legend = LEGEND + ((("marked", "ECO cells"),) if marked else ())
    for layer, text in legend:
        width = 2.5 * swatch + text_width(text)
        if legend_rows[-1] and used + width > die_box.width():
            legend_rows.append([])
            used = 0.0
        legend_rows[-1].append((layer, text))
        used += width
    if used + bar_width > die_box.width():
        legend_rows.append([])

    for number, row in enumerate(legend_rows):
        x = die_box.left
        y = die_box.top + MARGIN_PX * scale * (len(legend_rows) - number) / (len(legend_rows) + 1)
        for layer, text in row:
            add_box(layer, db.DBox(x, y - 0.4 * swatch, x + swatch, y + 0.4 * swatch))
            add_text("pin_text", text, x + 1.5 * swatch + text_width(text) / 2, y, TEXT_PX)
            x += 2.5 * swatch + text_width(text)
    add_box("scale", db.DBox(die_box.right - bar, y - 0.12 * swatch, die_box.right, y + 0.12 * swatch))
    add_text("pin_text", bar_text, die_box.right - bar - swatch - text_width(bar_text) / 2, y, TEXT_PX)

    for name, region in regions.items():
        shapes[name].insert(region.merged())

    # One solid colour a layer, text at its own size
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", TEXT_COLOUR)
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, (fill, frame) in enumerate(LAYERS.values()):
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int((frame or fill)[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    # Oversampled twice with lines two samples wide, so that frames and
    # text keep a full pixel
    view.save_image_with_options(png, round(image_box.width() / scale), round(image_box.height() / scale),
                                 2, 2, 0, image_box, False)
    if os.path.getsize(png) > SIZE_LIMIT:
        sys.exit(f"layout_image.py: {png} is over {SIZE_LIMIT // 1000} kB")


if __name__ == "__main__":
    main()

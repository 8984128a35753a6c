# Floorplan picture by unit

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, picture_file = sys.argv[1], sys.argv[2]

# Read cell and site sizes from the kit's LEFs
standard_lef = os.path.join(os.environ["PLATFORM_DIR"], "lef/sg13g2_stdcell.lef")
sram_lefs = glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef"))
sizes = {}
sram_masters = set()
for lef_file in [standard_lef] + sram_lefs:
    with open(lef_file) as lef:
        name = None
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"] or words[:1] == ["SITE"] and len(words) == 2:
                name = words[1]
                if lef_file != standard_lef:
                    sram_masters.add(name)
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
print(f"units: read {len(sizes)} cell and site sizes, {len(sram_masters)} SRAMs")

# Keep the DEF statements that the picture needs
sections = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "FILLS", "STYLES"}
kept = {"REGIONS", "COMPONENTS", "PINS"}
statements = {section: [] for section in kept}
units_per_micron = 1000.0
die = None
rows = []
section = None
statement = []
with open(def_file) as design:
    for line in design:
        words = line.split()
        if not words:
            continue
        if section:
            if words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section in kept:
                statement += words
                if statement[-1] == ";":
                    statements[section].append(statement)
                    statement = []
        elif words[0] in sections:
            section = words[0]
        elif words[0] == "UNITS":
            units_per_micron = float(words[3])
        elif words[0] == "DIEAREA":
            die = [int(word) for word in words if word.lstrip("-").isdigit()]
        elif words[0] == "ROW":
            rows.append(words)
if not statements["COMPONENTS"]:
    sys.exit(f"units: no COMPONENTS in {def_file}")
if not die or not rows:
    sys.exit(f"units: no DIEAREA or no ROW in {def_file}")
print(f"units: read {len(statements['COMPONENTS'])} components, {len(statements['REGIONS'])} regions, "
      f"{len(statements['PINS'])} pins and {len(rows)} rows from {def_file}")


def microns(word):
    return float(word) / units_per_micron


# Find the core from the rows and the hit corridor at its middle
core_left = core_bottom = float("inf")
core_right = core_top = float("-inf")
for row in rows:
    site_width, site_height = sizes[row[2]]
    x, y = microns(row[3]), microns(row[4])
    core_left = min(core_left, x)
    core_bottom = min(core_bottom, y)
    core_right = max(core_right, x + int(row[7]) * site_width)
    core_top = max(core_top, y + int(row[9]) * site_height)
middle = 0.5 * (core_bottom + core_top)
half_corridor = 0.5 * float(os.environ["HIT_CORRIDOR"])
die_box = db.DBox(microns(die[0]), microns(die[1]), microns(die[2]), microns(die[3]))
corridor_box = db.DBox(core_left, middle - half_corridor, core_right, middle + half_corridor)
print(f"units: core {core_left:.2f} {core_bottom:.2f} {core_right:.2f} {core_top:.2f} um, "
      f"corridor {corridor_box.bottom:.2f} to {corridor_box.top:.2f} um")

# Set up one layer a unit and one for each part of the floorplan
units = {
    "lane 0": (("g_lane[0]",), 0x2f6fd6),
    "lane 1": (("g_lane[1]",), 0x17a398),
    "loader": (("u_loader",), 0xe08a1e),
    "sequencer and arg-max": (("u_sequencer", "u_argmax"), 0x9b4fc4),
    "result and registers": (("u_result", "u_regs"), 0xd6457a),
    "hit pipeline": (("u_hit_pipe",), 0x6aa832),
    "other cells": ((), 0xb8b8b8),
}
styles = {name: (colour, colour, 0, 0) for name, (prefixes, colour) in reversed(units.items())}
styles |= {
    "SRAM": (0xc4c4c4, 0x505050, 0, 1),
    "slice fence": (0x000000, 0x000000, 1, 1),
    "hit corridor": (0xe02020, 0xe02020, 1, 2),
    "pin": (0x202020, 0x202020, 0, 1),
    "die": (0x202020, 0x202020, 1, 2),
    "text": (0x000000, 0x000000, 1, 1),
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("penwortham_pid")
numbers = {name: number for number, name in enumerate(styles, start=1)}
layers = {name: layout.layer(db.LayerInfo(number, 0, name)) for name, number in numbers.items()}
unit_of_prefix = {prefix: name for name, (prefixes, colour) in units.items() for prefix in prefixes}


def placed_box(master, x, y, orientation):
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def add_label(string, x, y, centred=True):
    text = db.DText(string, db.DTrans(x, y))
    text.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
    text.valign = db.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(text)


def sram_label(name):
    lane = re.match(r"g_lane\[(\d+)\]", name)
    if lane and "u_list" in name:
        return f"lane {lane[1]} list"
    if lane and "u_accum" in name:
        return f"lane {lane[1]} accumulator"
    if "u_track_table" in name:
        return "track table"
    return name


# Draw the SRAMs and collect the standard cells by unit
counts = {name: 0 for name in units}
regions = {name: db.Region() for name in units}
skipped = 0
srams = 0
unknown = set()
for statement in statements["COMPONENTS"]:
    name, master = statement[1].replace("\\", ""), statement[2]
    status = [index for index, word in enumerate(statement) if word in ("PLACED", "FIXED", "COVER")]
    if not status:
        continue
    if master not in sizes:
        unknown.add(master)
        continue
    index = status[0]
    box = placed_box(master, microns(statement[index + 2]), microns(statement[index + 3]), statement[index + 5])
    if master in sram_masters:
        top.shapes(layers["SRAM"]).insert(box)

        # Stack the label of an upright macro one letter a line
        # The picture's font draws no rotated text, and across the track table
        # the label ran off the west edge of the image.
        label = sram_label(name)
        if box.height() > box.width():
            label = "\n".join(label)
        add_label(label, box.center().x, box.center().y)
        print(f"units: SRAM {name} ({master}) at {box.left:.2f} {box.bottom:.2f} {statement[index + 5]}")
        srams += 1
    elif re.search("fill|decap|tap|antenna", master):
        skipped += 1
    else:
        unit = unit_of_prefix.get(re.split(r"[./]", name, maxsplit=1)[0], "other cells")
        regions[unit].insert(box.to_itype(layout.dbu))
        counts[unit] += 1
if not srams:
    sys.exit(f"units: no SRAM in {def_file}")
if unknown:
    print(f"units: no size for {' '.join(sorted(unknown))}, not drawn")

# Draw each unit's cells as one area
# Gaps narrower than two rows are closed, because at 2.4 um a pixel the spaces
# between single cells otherwise break every unit into noise.
closing = round(3.78 / layout.dbu)
for name, count in counts.items():
    top.shapes(layers[name]).insert(regions[name].sized(closing).sized(-closing))
    print(f"units: {name} {count} cells")
print(f"units: left out {skipped} fill, decap, tap and antenna cells")

# Draw the slice fences, the corridor and the die
fences = 0
for statement in statements["REGIONS"]:
    corners = []
    for index, word in enumerate(statement):
        if word == "(":
            corners.append((microns(statement[index + 1]), microns(statement[index + 2])))
    for first, second in zip(corners[0::2], corners[1::2]):
        top.shapes(layers["slice fence"]).insert(db.DBox(*first, *second))
        fences += 1
print(f"units: {fences} slice fence rectangles")
top.shapes(layers["hit corridor"]).insert(corridor_box)
top.shapes(layers["die"]).insert(die_box)

# Mark each signal pin with a square, since the real shapes are too thin to see
mark = 0.004 * die_box.width()
pins = 0
for statement in statements["PINS"]:
    status = [index for index, word in enumerate(statement) if word in ("PLACED", "FIXED", "COVER")]
    if "SPECIAL" in statement or not status:
        continue
    x = min(max(microns(statement[status[0] + 2]), die_box.left + mark), die_box.right - mark)
    y = min(max(microns(statement[status[0] + 3]), die_box.bottom + mark), die_box.top - mark)
    top.shapes(layers["pin"]).insert(db.DBox(x - mark, y - mark, x + mark, y + mark))
    pins += 1
print(f"units: {pins} signal pins")

# Draw the legend below the die
square = 0.016 * die_box.width()
columns = 3
legend = list(units) + ["SRAM", "slice fence", "hit corridor", "pin"]
for position, name in enumerate(legend):
    x = die_box.left + (position % columns) * die_box.width() / columns
    y = die_box.bottom - (2.2 + 2.0 * (position // columns)) * square
    top.shapes(layers[name]).insert(db.DBox(x, y - 0.5 * square, x + square, y + 0.5 * square))
    add_label(name, x + 1.6 * square, y, centred=False)
lines = -(-len(legend) // columns)
picture_box = db.DBox(die_box.left, die_box.bottom - (1.2 + 2.0 * lines) * square, die_box.right, die_box.top)
picture_box = picture_box.enlarged(0.01 * die_box.width(), 0.01 * die_box.width())

# Render the layers with flat colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-font-size", "1")
view.show_layout(layout, False)
view.clear_layers()
for name, (fill, frame, dither, width) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{numbers[name]}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
width = 900
height = round(width * picture_box.height() / picture_box.width())
view.save_image_with_options(picture_file, width, height, 0, 2, 0, picture_box, False)
print(f"units: wrote {picture_file} ({width} x {height} px)")

#!/usr/bin/env python3
# ============================================================================
#  unit_picture.py : placement picture coloured by unit
# ============================================================================

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.exit("unit_picture: " + message)


# ----------------------------------------------------------------------------
#  Units
# ----------------------------------------------------------------------------
# Legend order, label and colour. Lanes share one hue per cluster of four,
# as the lane array feeds each cluster from one broadcast register.
LANES = 12
LANES_PER_CLUSTER = 4
CLUSTER_SHADES = [
    ["#08306b", "#2171b5", "#4292c6", "#9ecae1"],
    ["#00441b", "#238b45", "#41ab5d", "#a1d99b"],
    ["#7f2704", "#d94801", "#f16913", "#fdae6b"],
]

UNITS = [("antenna", "antenna buffers, chip writer", "#e7298a"),
         ("tracker", "code tracker", "#999900"),
         ("broadcast", "broadcast spine", "#000000")]
for lane in range(LANES):
    cluster = lane // LANES_PER_CLUSTER
    UNITS.append(("lane%d" % lane, "cluster %d, lane %d" % (cluster, lane),
                  CLUSTER_SHADES[cluster][lane % LANES_PER_CLUSTER]))
UNITS += [("lane_array", "lane array, shared", "#bc80bd"),
          ("channel_est", "channel estimator", "#ffd92f"),
          ("covariance", "covariance", "#e31a1c"),
          ("combiner", "combiner", "#6a3d9a"),
          ("decision", "decision buffers", "#fb9a99"),
          ("canceller", "canceller", "#17becf"),
          ("output_link", "output link", "#8c510a"),
          ("control", "sequencer, tables, APB, resets", "#66c2a5"),
          ("none", "no unit (clock and reset trees, fan buffers, ties)", "#8c8c8c")]

# First match wins, on names with the DEF escapes removed.
PREFIXES = [(re.compile(r"u_lane_array\.g_lane\[(\d+)\]\."), None),
            (re.compile(r"u_lane_array\."), "lane_array"),
            (re.compile(r"u_combiner\.g_buffer\["), "decision"),
            (re.compile(r"u_combiner\."), "combiner"),
            (re.compile(r"u_(antenna_buffer|chip_writer)\."), "antenna"),
            (re.compile(r"u_code_tracker\."), "tracker"),
            (re.compile(r"u_broadcast\."), "broadcast"),
            (re.compile(r"u_channel_est\."), "channel_est"),
            (re.compile(r"u_covariance\."), "covariance"),
            (re.compile(r"u_canceller\."), "canceller"),
            (re.compile(r"u_output_link\."), "output_link"),
            (re.compile(r"u_(sequencer|finger_table|apb_if|core_reset|apb_reset)\."), "control")]

PHYSICAL_MASTERS = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)")
TIE_MASTERS = re.compile(r"__conb_")
GLOBAL_NAMES = re.compile(r"(clkbuf_|reset_tree_|scan_\w+_port|scan_data_tie)")
GLOBAL_NETS = re.compile(r"(clknet_|reset_tree_|core_clk$|pclk$)")

# Nets wider than this are control fans (enables, resets, selects) that
# would pull logic across units, so attribution does not follow them.
ATTRIBUTION_FANOUT = 32


def unit_of_name(name):
    for pattern, unit in PREFIXES:
        match = pattern.match(name)
        if match:
            if unit is None:
                lane = int(match.group(1))
                return "lane%d" % lane if lane < LANES else None
            return unit
    return None


# ----------------------------------------------------------------------------
#  LEF and DEF
# ----------------------------------------------------------------------------
def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            block = re.search(r"\bCLASS\s+BLOCK\b", match.group(2)) is not None
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), block)
    return sizes


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))

    units_per_micron = 1000.0
    die = None
    keepouts = []
    components = {}
    nets = []
    section = None
    statement = ""
    net_open = False
    seen = set()

    with handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units_per_micron = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                    die = (min(numbers[0::2]), min(numbers[1::2]),
                           max(numbers[0::2]), max(numbers[1::2]))
                elif re.match(r"(COMPONENTS|NETS|BLOCKAGES)\s+\d+\s*;", stripped):
                    section = stripped.split()[0]
                    seen.add(section)
                continue

            if stripped.startswith("END " + section):
                section = None
                continue

            if section == "COMPONENTS":
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                fields = statement.split()
                placement = PLACEMENT.search(statement)
                statement = ""
                if len(fields) >= 3 and fields[0] == "-" and placement:
                    components[fields[1]] = (fields[2], int(placement.group(2)),
                                             int(placement.group(3)), placement.group(4))

            elif section == "BLOCKAGES":
                if stripped.startswith("- PLACEMENT RECT"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                    keepouts.append(tuple(numbers[:4]))

            elif section == "NETS":
                if stripped.startswith("- "):
                    nets.append((stripped.split()[1], []))
                    net_open = True
                    stripped = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
                if not net_open:
                    continue
                head = re.split(r"(?:^|\s)\+|;", stripped, maxsplit=1)
                for instance, _ in CONNECTION.findall(head[0]):
                    if instance != "PIN":
                        nets[-1][1].append(instance)
                if len(head) > 1:
                    net_open = False

    if die is None:
        fail("%s has no DIEAREA" % path)
    if "COMPONENTS" not in seen or not components:
        fail("%s has no placed COMPONENTS" % path)
    if "NETS" not in seen:
        fail("%s has no NETS" % path)
    return units_per_micron, die, keepouts, components, nets


# ----------------------------------------------------------------------------
#  Attribution
# ----------------------------------------------------------------------------
def attribute(components, nets):
    """Unit of every component. Registers and macros keep their hierarchical
    names, but the synthesized logic and the repair cells do not, so those
    take the unit that most of their nearest named neighbours belong to."""
    label = {}
    unnamed_hierarchy = []
    free = set()
    for name, (master, _, _, _) in components.items():
        plain = name.replace("\\", "")
        if PHYSICAL_MASTERS.search(master) or name.startswith(("FILLER_", "TAP_", "PHY_")):
            label[name] = "physical"
        elif TIE_MASTERS.search(master) or GLOBAL_NAMES.match(plain):
            label[name] = "none"
        else:
            unit = unit_of_name(plain)
            if unit:
                label[name] = unit
            elif plain.startswith("u_") and "." in plain:
                unnamed_hierarchy.append(plain)
                label[name] = "none"
            else:
                free.add(name)

    cell_nets = defaultdict(list)
    net_cells = []
    for net_name, members in nets:
        if GLOBAL_NETS.match(net_name.replace("\\", "")) or len(members) > ATTRIBUTION_FANOUT:
            continue
        index = len(net_cells)
        net_cells.append(members)
        for member in members:
            cell_nets[member].append(index)

    frontier = [name for name, unit in label.items() if unit not in ("physical", "none")]
    while frontier and free:
        votes = defaultdict(Counter)
        for name in frontier:
            unit = label[name]
            for index in cell_nets.get(name, ()):
                for other in net_cells[index]:
                    if other in free:
                        votes[other][unit] += 1
        for name, counts in votes.items():
            label[name] = counts.most_common(1)[0][0]
            free.discard(name)
        frontier = list(votes)

    for name in free:
        label[name] = "none"
    return label, len(free), unnamed_hierarchy


# ----------------------------------------------------------------------------
#  Drawing
# ----------------------------------------------------------------------------
def layer_style(view, number, colour, solid=True, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if solid else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def text_region(text, height_um, dbu):
    generator = db.TextGenerator.default_generator()
    magnification = height_um / generator.dheight()
    return generator.text(text, dbu, magnification)


def main():
    parser = argparse.ArgumentParser(description="Placement picture coloured by unit.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with the cell and macro sizes (repeatable, default the kit's)")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--max-unmatched", type=float, default=0.03,
                        help="largest share of logic cells, and of hierarchical names, with no unit")
    arguments = parser.parse_args()

    lefs = arguments.lef
    if not lefs:
        reference = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                 os.environ.get("PDK", "sky130A"), "libs.ref")
        lefs = [os.path.join(reference, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef")]
        lefs += sorted(glob.glob(os.path.join(reference, "sky130_sram_macros", "lef", "*.lef")))
    sizes = read_sizes(lefs)

    units_per_micron, die, keepouts, components, nets = read_def(arguments.def_file)
    missing = sorted({master for master, _, _, _ in components.values() if master not in sizes})
    if missing:
        fail("no LEF size for %s" % " ".join(missing[:5]))

    label, unreached, unnamed_hierarchy = attribute(components, nets)

    # Share checks
    logic = [name for name, unit in label.items() if unit != "physical"]
    grey = sum(1 for name in logic if label[name] == "none")
    named = sum(1 for name in logic if "." in name) or 1
    shares = [("logic cells with no unit", grey / max(len(logic), 1)),
              ("hierarchical names with no unit", len(unnamed_hierarchy) / named)]
    for text, share in shares:
        print("unit_picture: %-32s %6.2f%%" % (text, 100.0 * share))
    print("unit_picture: %d logic cells, %d not reached through nets" % (len(logic), unreached))
    if unnamed_hierarchy:
        print("unit_picture: no unit for %s" % ", ".join(sorted(unnamed_hierarchy)[:5]))
    for text, share in shares:
        if share > arguments.max_unmatched:
            fail("%.2f%% %s, over the limit of %.2f%%"
                 % (100.0 * share, text, 100.0 * arguments.max_unmatched))

    # Layout
    layout = db.Layout()
    layout.dbu = 1.0 / units_per_micron
    top = layout.create_cell("units")
    macro_frame = layout.layer(1, 0)
    text_layer = layout.layer(2, 0)
    outline_layer = layout.layer(3, 0)
    unit_layers = {}
    for number, (key, _, _) in enumerate(UNITS, start=10):
        unit_layers[key] = layout.layer(number, 0)

    statistics = defaultdict(list)
    macros = []
    for name, (master, x, y, orient) in components.items():
        width, height, block = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units_per_micron), y + round(height * units_per_micron))
        if block:
            macros.append((name.replace("\\", ""), box))
            top.shapes(macro_frame).insert(box)
            continue
        unit = label[name]
        if unit == "physical":
            continue
        top.shapes(unit_layers[unit]).insert(box)
        statistics[unit].append((x / units_per_micron, y / units_per_micron))

    top.shapes(outline_layer).insert(db.Box(*die))
    for keepout in keepouts:
        top.shapes(outline_layer).insert(db.Box(*keepout))

    # Macro names, unit on the first line and instance below
    text_height = 0.012 * (die[2] - die[0]) * layout.dbu
    for name, box in macros:
        parts = name.split(".")
        lines = [parts[0], ".".join(part for part in parts[1:] if not part.startswith("u_"))]
        for row, text in enumerate(lines):
            region = text_region(text, text_height, layout.dbu)
            top.shapes(text_layer).insert(region.moved(
                box.left + round(0.05 * box.width()),
                box.top - round((row + 1) * 1.8 * text_height / layout.dbu)))

    # Legend to the east of the die
    swatch = 1.6 * text_height / layout.dbu
    legend_x = die[2] + round(0.04 * (die[2] - die[0]))
    legend_y = die[3] - swatch
    for key, text, _ in UNITS:
        count = len(statistics.get(key, ()))
        top.shapes(unit_layers[key]).insert(db.Box(legend_x, legend_y, legend_x + round(swatch * 1.5),
                                                   legend_y + round(swatch)))
        region = text_region("%s (%d)" % (text, count), text_height, layout.dbu)
        top.shapes(text_layer).insert(region.moved(legend_x + round(swatch * 2.0),
                                                   legend_y + round(0.2 * swatch)))
        legend_y -= round(swatch * 1.35)
    title = text_region("Placement by unit: " + os.path.basename(arguments.def_file),
                        1.3 * text_height, layout.dbu)
    top.shapes(text_layer).insert(title.moved(die[0], die[3] + round(0.6 * swatch)))

    # Picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    layer_style(view, 1, "#000000", solid=False, width=2)
    layer_style(view, 2, "#000000")
    layer_style(view, 3, "#000000", solid=False)
    for number, (_, _, colour) in enumerate(UNITS, start=10):
        layer_style(view, number, colour)
    view.max_hier()
    bounds = top.bbox().enlarged(round(0.01 * (die[2] - die[0])))
    height = round(arguments.width * bounds.height() / bounds.width())
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 0, 0,
                                 db.DBox(bounds.left * layout.dbu, bounds.bottom * layout.dbu,
                                         bounds.right * layout.dbu, bounds.top * layout.dbu), False)
    print("unit_picture: wrote %s (%d x %d px)" % (arguments.png, arguments.width, height))

    # Unit positions
    print("%-40s %7s %8s %8s %17s %17s" % ("unit", "cells", "x (um)", "y (um)", "x 10-90% (um)", "y 10-90% (um)"))
    for key, text, _ in UNITS:
        points = statistics.get(key)
        if not points:
            continue
        xs = sorted(p[0] for p in points)
        ys = sorted(p[1] for p in points)
        low, high = int(0.1 * len(xs)), int(0.9 * (len(xs) - 1))
        print("%-40s %7d %8.0f %8.0f %8.0f-%-8.0f %8.0f-%-8.0f"
              % (text, len(points), sum(xs) / len(xs), sum(ys) / len(ys),
                 xs[low], xs[high], ys[low], ys[high]))
    for name, box in macros:
        print("macro %-50s (%7.1f, %7.1f) to (%7.1f, %7.1f)"
              % (name, box.left * layout.dbu, box.bottom * layout.dbu,
                 box.right * layout.dbu, box.top * layout.dbu))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
#  check_floorplan.py : placed layout against floorplan and scan rules
# ============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]


# ----------------------------------------------------------------------------
#  Inputs
# ----------------------------------------------------------------------------
def read_settings(path):
    """Literal pnr(...) values of the flow settings; lists as word lists."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set pnr\((\w+)\)\s+\{\s*\n(.*?)^\}", text, re.M | re.S):
        settings[match.group(1)] = match.group(2).split()
    for match in re.finditer(r"^set pnr\((\w+)\)\s+\{([^}\n]*)\}\s*$", text, re.M):
        settings[match.group(1)] = match.group(2).split()
    for match in re.finditer(r"^set pnr\((\w+)\)\s+([^\s{\[$][^\n]*)$", text, re.M):
        value = match.group(2).strip()
        try:
            settings[match.group(1)] = float(value)
        except ValueError:
            settings[match.group(1)] = value
    return settings


def default_lefs(build):
    tech = os.path.join(build, "tech", "lef")
    block = os.path.join(build, "block", "lef")
    if os.path.isdir(tech) and os.path.isdir(block):
        return sorted(glob.glob(os.path.join(tech, "*.lef"))) + sorted(glob.glob(os.path.join(block, "*.lef")))
    ref = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), os.environ.get("PDK", "sky130A"), "libs.ref")
    return [os.path.join(ref, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef")] + \
        sorted(glob.glob(os.path.join(ref, "sky130_sram_macros", "lef", "sky130_sram_*.lef")))


def read_lefs(paths):
    """Size, class and output pins of each master."""
    masters = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"size": (0.0, 0.0), "block": False, "outputs": set()}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[macro]["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                masters[macro]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return masters


def read_def(path):
    text = open(path).read()
    layout = {"units": 1000.0, "components": {}, "pins": {}, "nets": defaultdict(list),
              "routes": [], "special": [], "rows": []}
    layout["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = layout["units"]
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout["die"] = tuple(int(value) / scale for value in die.groups())

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = int(row.group(2)), int(row.group(3)), int(row.group(4)), int(row.group(6))
        layout["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "placed": False}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component.update(placed=True, x=int(words[index + 2]) / scale,
                                 y=int(words[index + 3]) / scale, orient=words[index + 5])
        layout["components"][words[1]] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            pin = {"net": words[words.index("NET") + 1] if "NET" in words else None}
            if "LAYER" in words:
                pin["layer"] = words[words.index("LAYER") + 1]
            for key in ("PLACED", "FIXED"):
                if key in words:
                    index = words.index(key)
                    pin["x"] = int(words[index + 2]) / scale
                    pin["y"] = int(words[index + 3]) / scale
            layout["pins"][words[1]] = pin

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
                if not re.match(r"-?\d", match.group(1)):
                    layout["nets"][name].append((match.group(1), match.group(2)))
            for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+[^(]*\(\s*(-?\d+)\s+(-?\d+)[^)]*\)(?:\s*\(\s*(\S+)\s+(\S+)[^)]*\))?", entry):
                x1, y1 = int(match.group(2)) / scale, int(match.group(3)) / scale
                x2 = x1 if match.group(4) in (None, "*") else int(match.group(4)) / scale
                y2 = y1 if match.group(5) in (None, "*") else int(match.group(5)) / scale
                layout["routes"].append((name, match.group(1), x1, y1, x2, y2))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+[^(]*\(\s*(-?\d+)\s+(-?\d+)[^)]*\)(?:\s*\(\s*(\S+)\s+(\S+)[^)]*\))?", section.group(1)):
            half = int(match.group(2)) / scale / 2
            x1, y1 = int(match.group(3)) / scale, int(match.group(4)) / scale
            x2 = x1 if match.group(5) in (None, "*") else int(match.group(5)) / scale
            y2 = y1 if match.group(6) in (None, "*") else int(match.group(6)) / scale
            layout["special"].append((match.group(1), min(x1, x2) - half, min(y1, y2) - half,
                                      max(x1, x2) + half, max(y1, y2) + half))
    return layout


# ----------------------------------------------------------------------------
#  Geometry
# ----------------------------------------------------------------------------
def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if ORIENT_NAMES.get(component["orient"], "R0") in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


class Check:
    def __init__(self):
        self.faults = []

    def expect(self, condition, text):
        if not condition:
            self.faults.append(text)
        return condition


# ----------------------------------------------------------------------------
#  Floorplan rules
# ----------------------------------------------------------------------------
def check_floorplan(layout, masters, settings, check):
    if not check.expect(layout["rows"], "no rows in the layout"):
        return
    core = (min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
            max(row[2] for row in layout["rows"]), max(row[1] for row in layout["rows"]) + settings["row_height"])
    die = layout["die"]
    keepout = settings["keepout_size"]
    keepout_box = (core[2] - keepout, core[3] - keepout, core[2], core[3])
    keepout_reach = (keepout_box[0], keepout_box[1], die[2], die[3])

    # Outline
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    check.expect(abs(aspect - settings["aspect"]) <= 0.02,
                 f"core aspect {aspect:.3f}, not {settings['aspect']}")

    # Utilization
    cell_area = macro_area = 0.0
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if not check.expect(master is not None, f"{name}: master {component['master']} not in the LEFs"):
            continue
        if re.search(r"__(fill|decap)", component["master"]):
            continue
        area = master["size"][0] * master["size"][1]
        if master["block"]:
            macro_area += area
        else:
            cell_area += area
    utilization = (cell_area + macro_area) / (width * height - keepout * keepout)
    if "core_width" in settings and "core_height" in settings:
        # A released outline holds, and the utilization is what the netlist gives
        check.expect(abs(width - settings["core_width"]) < 0.005 and abs(height - settings["core_height"]) < 0.005,
                     f"core {width:.2f} x {height:.2f} um, not the released "
                     f"{settings['core_width']:.2f} x {settings['core_height']:.2f} um")
    else:
        low = settings["util_target"] - 0.02
        high = settings["util_target"] + settings["util_growth"]
        check.expect(low <= utilization <= high,
                     f"utilization {utilization:.3f} outside {low:.2f} to {high:.2f}")

    # Keep-out
    for name, component in layout["components"].items():
        if component["placed"] and component["master"] in masters:
            check.expect(not overlaps(box(component, masters), keepout_box), f"{name} lies in the keep-out")
    for net, layer, x1, y1, x2, y2 in layout["routes"]:
        segment = (min(x1, x2), min(y1, y2), max(x1, x2) + 1e-3, max(y1, y2) + 1e-3)
        check.expect(not overlaps(segment, keepout_reach), f"net {net} has a {layer} wire in the keep-out")
    for layer, *shape in layout["special"]:
        check.expect(not overlaps(shape, keepout_reach), f"supply {layer} wire in the keep-out")
    for name, pin in layout["pins"].items():
        if "x" in pin:
            check.expect(not (keepout_reach[0] <= pin["x"] <= keepout_reach[2]
                              and keepout_reach[1] <= pin["y"] <= keepout_reach[3]),
                         f"pin {name} lies beside the keep-out")

    # Pin edges by prefix
    edges = dict(zip(settings["pin_edges"][0::2], settings["pin_edges"][1::2]))
    for name, pin in layout["pins"].items():
        if pin.get("net") in (settings["power_net"], settings["ground_net"]):
            continue
        prefix = next((p for p in edges if name.startswith(p)), None)
        if not check.expect(prefix is not None, f"pin {name} has no edge in the settings"):
            continue
        if not check.expect("x" in pin, f"pin {name} is not placed"):
            continue
        distance = {"left": pin["x"] - die[0], "right": die[2] - pin["x"],
                    "bottom": pin["y"] - die[1], "top": die[3] - pin["y"]}
        found = min(distance, key=distance.get)
        check.expect(found == edges[prefix], f"pin {name} on the {found} edge, not {edges[prefix]}")
        layer = pin.get("layer", "met1")
        check.expect(layer in LAYER_ORDER[:5], f"pin {name} on {layer}, above met4")

    # Macros, orientations and channels
    def macros_of(master):
        found = [(name, c) for name, c in layout["components"].items() if c["master"] == master]
        return sorted(found, key=lambda item: (item[1].get("y", 0), item[1].get("x", 0)))

    antenna = macros_of(settings["antenna_master"])
    decision = macros_of(settings["decision_master"])
    if not check.expect(len(antenna) == 4 and len(decision) == 2,
                        f"{len(antenna)} antenna and {len(decision)} decision buffers, not 4 and 2"):
        return
    for name, component in antenna + decision:
        if not check.expect(component["placed"], f"macro {name} is not placed"):
            return
    rows = [antenna[:2], antenna[2:]]
    expected = [settings["antenna_lower"], settings["antenna_upper"]]
    for row, orient in zip(rows, expected):
        for name, component in row:
            check.expect(ORIENT_NAMES[component["orient"]] == orient,
                         f"{name} is {ORIENT_NAMES[component['orient']]}, not {orient}")
    for (name, component), orient in zip(decision, [settings["decision_lower"], settings["decision_upper"]]):
        check.expect(ORIENT_NAMES[component["orient"]] == orient,
                     f"{name} is {ORIENT_NAMES[component['orient']]}, not {orient}")

    lower = [box(c, masters) for _, c in rows[0]]
    upper = [box(c, masters) for _, c in rows[1]]
    lower_d, upper_d = (box(c, masters) for _, c in decision)
    west = sorted([lower[0], lower[1]], key=lambda b: b[0])
    widths = {
        "central channel": (min(b[1] for b in upper) - max(b[3] for b in lower), settings["central_channel"]),
        "south outer channel": (min(b[1] for b in lower) - core[1], settings["outer_channel"]),
        "north outer channel": (core[3] - max(b[3] for b in upper), settings["outer_channel"]),
        "column gap": (west[1][0] - west[0][2], settings["column_gap"]),
        "decision channel": (upper_d[1] - lower_d[3], settings["decision_channel"]),
    }
    for name, (value, least) in widths.items():
        check.expect(value >= least - 1e-3, f"{name} {value:.2f} um, under {least}")
    for name, component in antenna + decision:
        b = box(component, masters)
        clearance = min(b[0] - core[0], b[1] - core[1], core[2] - b[2], core[3] - b[3])
        check.expect(clearance >= settings["edge_clearance"] - 1e-3,
                     f"{name} {clearance:.2f} um from the core edge")
        check.expect(not overlaps(b, keepout_box), f"{name} overlaps the keep-out")

    print(f"check_floorplan: core {width:.2f} x {height:.2f} um, utilization {utilization:.4f}")
    for name, (value, _) in widths.items():
        print(f"check_floorplan: {name:20s} {value:8.2f} um")


# ----------------------------------------------------------------------------
#  Scan chains
# ----------------------------------------------------------------------------
# Cells that repair and the clock tree put on scan and enable nets
BUFFERS = r"__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|dlybuf)_"
INVERTERS = r"__(inv|clkinv|clkinvlp|bufinv)_"


def check_scan(layout, masters, settings, check):
    components = layout["components"]
    pin_net = {}
    for net, terms in layout["nets"].items():
        for term in terms:
            pin_net[term] = net

    def driver(net):
        for component, pin in layout["nets"].get(net, []):
            if component == "PIN":
                return ("PIN", pin)
            master = masters.get(components.get(component, {}).get("master"), {})
            if pin in master.get("outputs", ()):
                return (component, pin)
        return None

    def clock_of(name):
        net = pin_net.get((name, "CLK"))
        for _ in range(32):
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            net = pin_net.get((source[0], "CLK")) or pin_net.get((source[0], "A"))
        return None

    # Shift must clock every register, so every clock gate's test enable
    # comes from the scan enable, through its buffers
    enable_port = settings.get("scan_enable_port", "scan_en")
    # An inverter pair counts as a buffer, a single inverter does not.
    def source_pin(net):
        inverted = False
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return None if inverted else source
            master = components[source[0]]["master"]
            if re.search(INVERTERS, master):
                inverted = not inverted
            elif not re.search(BUFFERS, master):
                return source
            net = pin_net.get((source[0], "A"))
        return None
    gates = [name for name, c in components.items() if re.search(r"__s?dlclkp_", c["master"])]
    open_tests = [name for name in gates if source_pin(pin_net.get((name, "SCE"))) != ("PIN", enable_port)]
    check.expect(not open_tests, f"{len(open_tests)} of {len(gates)} clock gates without {enable_port} "
                                 f"on their test enable, such as {open_tests[:3]}")
    print(f"check_floorplan: {len(gates) - len(open_tests)} of {len(gates)} clock gates with {enable_port} on the test enable")

    scan = {name for name, c in components.items() if re.search(r"__se?df", c["master"])}
    plain = [name for name, c in components.items() if re.search(r"__e?df", c["master"])]
    check.expect(not plain, f"{len(plain)} flip-flops without scan, such as {plain[:3]}")

    def first_stage(name):
        source = driver(pin_net.get((name, "D")))
        if source is None or source[0] == "PIN":
            return False
        if "conb" in components[source[0]]["master"]:
            return True
        return source[0] in scan and clock_of(source[0]) != clock_of(name)

    # Repair may put buffers or inverter pairs between a flip-flop and the
    # next scan input
    def buffered(net):
        tree, todo = [], [net]
        while todo:
            current = todo.pop()
            tree.append(current)
            for component, pin in layout["nets"].get(current, []):
                master = components.get(component, {}).get("master", "")
                output = None
                if pin == "A" and re.search(INVERTERS, master):
                    output = pin_net.get((component, "Y"))
                elif pin == "A" and re.search(BUFFERS, master):
                    output = pin_net.get((component, "X"))
                if output is not None and output not in tree:
                    todo.append(output)
        return tree

    count = int(settings["scan_chains"])
    seen = set()
    lengths = []
    chains = []
    for chain in range(count):
        net = layout["pins"].get(f"scan_in[{chain}]", {}).get("net")
        order = []
        while net is not None:
            tree = buffered(net)
            if any(("PIN", f"scan_out[{chain}]") in layout["nets"].get(n, []) for n in tree):
                break
            loads = [c for n in tree for c, p in layout["nets"].get(n, []) if p == "SCD"]
            if not check.expect(len(loads) == 1, f"chain {chain}: {len(loads)} scan inputs on net {net}"):
                break
            name = loads[0]
            if not check.expect(name not in seen, f"chain {chain}: {name} is stitched twice"):
                break
            seen.add(name)
            order.append(name)
            net = pin_net.get((name, "Q"))
        else:
            check.faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        if not order:
            check.faults.append(f"chain {chain} is empty")
            lengths.append(0)
            continue
        lengths.append(len(order))
        clock = settings["scan_apb_clock"] if chain == 0 else settings["scan_core_clock"]
        strangers = [name for name in order if clock_of(name) != clock]
        check.expect(not strangers, f"chain {chain}: {len(strangers)} flip-flops not on {clock}")
        check.expect(not first_stage(order[-1]), f"chain {chain} ends on synchronizer stage {order[-1]}")
        print(f"check_floorplan: chain {chain} {clock:9s} {len(order):6d} flip-flops")
        chains.append(f"chain {chain}  {clock:9s} {len(order):6d} flip-flops  first {order[0]}  last {order[-1]}")

    check.expect(seen == scan, f"{len(scan - seen)} scan flip-flops outside the chains")
    core = lengths[1:]
    if core and max(core) > 0:
        spread = (max(core) - min(core)) / max(core)
        check.expect(spread <= settings["scan_balance"],
                     f"core chains differ by {spread:.1%}, over {settings['scan_balance']:.0%}")
    return chains


# ----------------------------------------------------------------------------
#  Routing layers
# ----------------------------------------------------------------------------
def check_layers(layout, settings, check):
    top = settings["signal_layers"].split("-")[-1]
    check.expect(LAYER_ORDER.index(top) <= LAYER_ORDER.index("met4"),
                 f"signal routing reaches {top} in the settings")
    allowed = LAYER_ORDER[:LAYER_ORDER.index(top) + 1]
    high = {(net, layer) for net, layer, *_ in layout["routes"] if layer not in allowed}
    check.expect(not high, f"{len(high)} signal wires above {top}, such as {sorted(high)[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", action="append",
                        help="settings files, read in order; default flow/settings.tcl and block/settings.tcl")
    parser.add_argument("--lef", action="append", help="LEF files; default the run-time or kit views")
    parser.add_argument("--build", default="build", help="build folder of the run-time views")
    parser.add_argument("--no-scan", action="store_true", help="skip the chains, for layouts before stitching")
    parser.add_argument("--chain-report", help="write the chains as traced in this layout, for the scan shift")
    args = parser.parse_args()

    settings = {}
    for path in args.settings or ["flow/settings.tcl", "block/settings.tcl"]:
        settings.update(read_settings(path))
    masters = read_lefs(args.lef or default_lefs(args.build))
    layout = read_def(args.def_file)
    check = Check()
    check_floorplan(layout, masters, settings, check)
    if not args.no_scan:
        chains = check_scan(layout, masters, settings, check)
        if args.chain_report:
            with open(args.chain_report, "w") as report:
                report.write(f"# chains traced in {args.def_file} by scripts/check_floorplan.py\n")
                report.write("".join(line + "\n" for line in chains))
    check_layers(layout, settings, check)

    for fault in check.faults[:50]:
        print(f"check_floorplan: FAIL {fault}")
    if len(check.faults) > 50:
        print(f"check_floorplan: and {len(check.faults) - 50} more faults")
    print(f"check_floorplan: {'FAIL' if check.faults else 'PASS'} {args.def_file}")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
#  fit_layer_rc.py : layer RC for estimates, fitted to extraction
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import numpy

SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
HORIZONTAL = ["met1", "met3"]
VERTICAL = ["met2", "met4"]
CUT_LAYERS = {"li1": "mcon", "met1": "via", "met2": "via2", "met3": "via3", "met4": "via4"}

# Nets shorter than this are mostly pin access and vias, and are left out
# of the fit and of the per-layer figures.
MIN_LENGTH_UM = 20.0

# A net counts toward a layer's median when at least this share of its
# routed length lies on that layer.
LAYER_SHARE = 0.5

# The fit keeps the summed estimate within this share of the summed
# extraction, inside the correlation's 5% limit on the total.
FIT_TOTAL_LIMIT = 0.04


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
#  Routed DEF
# ----------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


def via_layers(lef_paths, def_text):
    """Lower routing layer of every via, from the LEF and the DEF's VIAS."""
    lower = {}
    order = ["li1"] + SIGNAL_LAYERS + ["met5"]
    for path in lef_paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^VIA\s+(\S+).*?^END\s+\1", text, re.M | re.S):
            layers = [name for name in re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(0), re.M) if name in order]
            if layers:
                lower[match.group(1)] = min(layers, key=order.index)
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if not name:
                continue
            layers = [token for token in entry.split() if token in order]
            if layers:
                lower[name.group(1)] = min(layers, key=order.index)
    return lower


def read_def(def_path, lef_paths):
    """Per signal net: routed length by layer in um, vias by cut layer, clock flag."""
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise InputError(f"{def_path}: no UNITS line")
    dbu = float(units.group(1))
    lower = via_layers(lef_paths, text)
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise InputError(f"{def_path}: no NETS section")

    nets = {}
    for entry in section.group(1).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            raise InputError(f"{def_path}: unparsed net entry: {entry[:80]}")
        name = plain(entry.split()[1])
        lengths = dict.fromkeys(SIGNAL_LAYERS, 0.0)
        vias = {}
        clock = "+ USE CLOCK" in entry
        routed = re.search(r"\+\s+(ROUTED|FIXED|COVER)\s(.*?)(?=\n\s*\+\s+(?!ROUTED)[A-Z]|\Z)", entry, re.S)
        if routed:
            for part in re.split(r"\bNEW\b", routed.group(2)):
                tokens = part.replace("(", " ( ").replace(")", " ) ").split()
                if not tokens:
                    continue
                layer = tokens[0]
                points = []
                index = 1
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        close = tokens.index(")", index)
                        points.append(tokens[index + 1:close])
                        index = close + 1
                    elif token == "RECT":
                        # A patch: its rectangle adds no length.
                        index = tokens.index(")", index) + 1
                    elif token in ("MASK", "STYLE", "TAPERRULE"):
                        index += 2
                    elif token in ("TAPER", "VIRTUAL"):
                        # TAPER, which a wire of a non-default rule takes
                        # near its pins, has no value
                        index += 1
                    elif token in lower:
                        cut = CUT_LAYERS.get(lower[token], lower[token])
                        vias[cut] = vias.get(cut, 0) + 1
                        index += 1
                    else:
                        raise InputError(f"{def_path}: net {name}: unknown via or keyword {token}")
                x = y = None
                for values in points:
                    px = x if values[0] == "*" else float(values[0])
                    py = y if values[1] == "*" else float(values[1])
                    if x is not None and layer in lengths:
                        lengths[layer] += (abs(px - x) + abs(py - y)) / dbu
                    x, y = px, py
        nets[name] = {"lengths": lengths, "vias": vias, "clock": clock}
    return nets


# ----------------------------------------------------------------------------
#  SPEF
# ----------------------------------------------------------------------------
UNIT_SCALE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
              "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def read_spef(spef_path):
    """Per net: total capacitance in pF and summed resistance in kohm."""
    path = Path(spef_path)
    if not path.is_file():
        raise InputError(f"{spef_path}: no such extraction")
    cap_scale = res_scale = None
    names = {}
    nets = {}
    net = None
    section = None
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            fields = line.split()
            keyword = fields[0]
            if keyword == "*C_UNIT":
                cap_scale = float(fields[1]) * UNIT_SCALE[fields[2].upper()] / 1e-12
            elif keyword == "*R_UNIT":
                res_scale = float(fields[1]) * UNIT_SCALE[fields[2].upper()] / 1e3
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                if cap_scale is None or res_scale is None:
                    raise InputError(f"{spef_path}:{number}: net before the units")
                name = plain(names.get(fields[1], fields[1]))
                net = nets[name] = {"cap": float(fields[2]) * cap_scale, "res": 0.0}
                section = "net"
            elif keyword in ("*CONN", "*CAP"):
                section = keyword
            elif keyword == "*RES":
                section = "*RES"
            elif keyword == "*END":
                net = None
                section = None
            elif section == "names" and keyword.startswith("*") and len(fields) == 2:
                names[keyword] = fields[1]
            elif section == "ports" and len(fields) >= 2:
                pass
            elif section == "*CONN" and keyword in ("*P", "*I"):
                pass
            elif section == "*CAP" and len(fields) in (3, 4) and keyword.isdigit():
                pass
            elif section == "*RES" and len(fields) == 4 and keyword.isdigit():
                net["res"] += float(fields[3]) * res_scale
            elif section is None and keyword.startswith("*"):
                pass
            else:
                raise InputError(f"{spef_path}:{number}: unparsed line: {line[:80]}")
    if not nets:
        raise InputError(f"{spef_path}: no nets")
    return nets


# ----------------------------------------------------------------------------
#  Fit
# ----------------------------------------------------------------------------
def fit_nets(routed, extracted):
    """Signal nets of both files that are long enough to fit on."""
    rows = []
    for name, net in routed.items():
        if net["clock"] or name not in extracted:
            continue
        total = sum(net["lengths"].values())
        if total < MIN_LENGTH_UM or extracted[name]["cap"] <= 0:
            continue
        rows.append((name, net, extracted[name]))
    if len(rows) < 50:
        raise InputError(f"only {len(rows)} routed signal nets match the extraction")
    return rows


def least_squares_capacitance(rows):
    """Capacitance per um of each layer, in least squares of relative error."""
    lengths = numpy.array([[net["lengths"][layer] for layer in SIGNAL_LAYERS] for _, net, _ in rows])
    caps = numpy.array([ext["cap"] for _, _, ext in rows])
    solution, *_ = numpy.linalg.lstsq(lengths / caps[:, None], numpy.ones(len(caps)), rcond=None)
    return solution


def fit_capacitance(layouts):
    """Capacitance per um of each layer, fitted to the correlation's own measure.

    The correlation judges each layer of a layout by the median absolute
    relative error of the nets that lie mostly on it. A net's capacitance
    per um depends on its neighbours, so the errors of one layer spread over
    the dense and sparse parts of a layout and are not symmetric: the value
    that centres them (least squares) is not the one that brings most nets
    closest, and layouts of different density centre differently. The fit
    starts from least squares over every layout's nets, scaled to the
    summed extraction, and moves each
    layer's value in shrinking steps while the largest median of any layer
    in any layout, plus the mean of those medians, falls. Each layout's
    summed estimate over all its compared nets stays within FIT_TOTAL_LIMIT
    of its summed extraction.
    """
    cases = []
    for rows, routed, extracted in layouts:
        lengths = numpy.array([[net["lengths"][layer] for layer in SIGNAL_LAYERS] for _, net, _ in rows])
        caps = numpy.array([ext["cap"] for _, _, ext in rows])
        totals = lengths.sum(axis=1)
        members = [lengths[:, index] >= LAYER_SHARE * totals for index in range(len(SIGNAL_LAYERS))]
        for layer, member in zip(SIGNAL_LAYERS, members):
            if member.sum() < 50:
                raise InputError(f"only {member.sum()} fitted nets lie mostly on {layer}")
        compared = [name for name, net in routed.items()
                    if not net["clock"] and name in extracted and sum(net["lengths"].values()) > 0]
        all_lengths = numpy.array([[routed[name]["lengths"][layer] for layer in SIGNAL_LAYERS] for name in compared])
        all_caps = numpy.array([extracted[name]["cap"] for name in compared])
        cases.append((lengths, caps, members, all_lengths, all_caps))

    def score(values):
        medians = []
        for lengths, caps, members, all_lengths, all_caps in cases:
            relative = numpy.abs(lengths @ values - caps) / caps
            medians += [float(numpy.median(relative[member])) for member in members]
            total = float((all_lengths @ values).sum() / all_caps.sum() - 1.0)
            if abs(total) > FIT_TOTAL_LIMIT:
                return float("inf")
        return max(medians) + sum(medians) / len(medians)

    # Least squares on relative error sits low in total, so the start is
    # scaled to give the layouts' summed estimate their summed extraction.
    values = least_squares_capacitance([row for rows, _, _ in layouts for row in rows])
    values *= sum(case[4].sum() for case in cases) / sum((case[3] @ values).sum() for case in cases)
    best = score(values)
    if best == float("inf"):
        raise InputError("the least-squares start misses the limit on the total")
    for step in (0.02, 0.01, 0.005, 0.0025, 0.00125):
        improved = True
        while improved:
            improved = False
            for index in range(len(SIGNAL_LAYERS)):
                for sign in (1, -1):
                    trial = values.copy()
                    trial[index] *= 1 + sign * step
                    result = score(trial)
                    if result < best:
                        best, values, improved = result, trial, True
    return dict(zip(SIGNAL_LAYERS, values))


def fit_resistance(rows):
    """Resistance per um of each layer and per via of each cut layer."""
    cuts = ["mcon", "via", "via2", "via3"]
    matrix = numpy.array([[net["lengths"][layer] for layer in SIGNAL_LAYERS]
                          + [net["vias"].get(cut, 0) for cut in cuts] for _, net, _ in rows])
    res = numpy.array([ext["res"] for _, _, ext in rows])
    keep = res > 0
    solution, *_ = numpy.linalg.lstsq(matrix[keep] / res[keep, None], numpy.ones(keep.sum()), rcond=None)
    return dict(zip(SIGNAL_LAYERS, solution[:4])), dict(zip(cuts, solution[4:]))


def write_table(path, source, per_layer_cap, per_layer_res, per_via_res, routed):
    horizontal = {layer: sum(net["lengths"][layer] for net in routed.values()) for layer in HORIZONTAL}
    vertical = {layer: sum(net["lengths"][layer] for net in routed.values()) for layer in VERTICAL}

    def mean(values, weights):
        return sum(values[layer] * weights[layer] for layer in weights) / sum(weights.values())

    lines = [
        f"# Generated by scripts/fit_layer_rc.py from {source}; run make fit-layer-rc to change",
        "# " + "=" * 76,
        "#  layer_rc.tcl : layer RC for estimates, fitted to extraction",
        "# " + "=" * 76,
        "",
        "# Per um of routed layer: resistance in kohm, capacitance in pF",
    ]
    for layer in SIGNAL_LAYERS:
        lines.append(f"set_layer_rc -layer {layer:<5} -resistance {per_layer_res[layer]:.4e} "
                     f"-capacitance {per_layer_cap[layer]:.4e}")
    lines += ["", "# Per via: resistance in kohm"]
    for cut, value in per_via_res.items():
        lines.append(f"set_layer_rc -via {cut:<5} -resistance {max(value, 0.0):.4e}")
    lines += ["", "# Placement estimates: layers weighted by their share of routed length"]
    lines.append(
        "set_wire_rc -signal"
        f" -h_resistance {mean(per_layer_res, horizontal):.4e} -h_capacitance {mean(per_layer_cap, horizontal):.4e}"
        f" -v_resistance {mean(per_layer_res, vertical):.4e} -v_capacitance {mean(per_layer_cap, vertical):.4e}")
    lines.append("set_wire_rc -clock -layers {met3 met4}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer RC of met1 to met4 to the extraction of routed layouts.")
    parser.add_argument("--layout", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "SPEF"),
                        help="a routed layout: its name, DEF and extraction at the setup corner (maximum RC)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF with the via definitions")
    parser.add_argument("--out", required=True, help="generated Tcl table")
    args = parser.parse_args()

    try:
        layouts = []
        for name, def_path, spef_path in args.layout:
            routed = read_def(def_path, args.lef)
            extracted = read_spef(spef_path)
            layouts.append((fit_nets(routed, extracted), routed, extracted))
        per_layer_cap = fit_capacitance(layouts)
        per_layer_res, per_via_res = fit_resistance([row for rows, _, _ in layouts for row in rows])
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"fit_layer_rc: {error}", file=sys.stderr)
        return 1
    if min(per_layer_cap.values()) <= 0 or min(per_layer_res.values()) <= 0:
        print(f"fit_layer_rc: a fitted value is not positive: {per_layer_cap} {per_layer_res}", file=sys.stderr)
        return 1

    source = ", ".join(f"{name} ({Path(def_path).name}, {Path(spef_path).name})" for name, def_path, spef_path in args.layout)
    merged = {f"{index}/{net_name}": net for index, (_, routed, _) in enumerate(layouts) for net_name, net in routed.items()}
    write_table(args.out, source, per_layer_cap, per_layer_res, per_via_res, merged)
    print(f"fit_layer_rc: {sum(len(rows) for rows, _, _ in layouts)} nets of {len(layouts)} layouts fitted, table in {args.out}")
    for layer in SIGNAL_LAYERS:
        print(f"  {layer:<5} {per_layer_res[layer] * 1e3:8.4f} ohm/um  {per_layer_cap[layer] * 1e6:8.3f} aF/um")
    for cut, value in per_via_res.items():
        print(f"  {cut:<5} {value * 1e3:8.3f} ohm/via")
    return 0


if __name__ == "__main__":
    sys.exit(main())

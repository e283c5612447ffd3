#!/usr/bin/env python3
# ============================================================================
#  check_view_corners.py : the block's timing models are ordered by corner
# ============================================================================
"""Hold the block's three Liberty models to the order of their corners.

A model written with several corners loaded in one timing session can carry
the slow corner's clock-to-output delays in its fast view, which hides hold
misses at the top. Each model is written in a session of its own; this check
reads the three committed models back and asks, for every clock-to-output
arc (output pin, related clock pin, timing type, early or late group), that
its smallest and largest cell_rise and cell_fall values grow strictly from
ff_n40C_1v95 to tt_025C_1v80 to ss_100C_1v60. It fails on a missing model,
on a model with no such arc, on arcs that differ between the models and on
any value out of order, and prints the smallest ratio of slow to fast.

    check_view_corners.py VIEWS_DIR [--top NAME]
    check_view_corners.py --ff FF.lib --tt TT.lib --ss SS.lib
"""

import argparse
import os
import re
import sys

CORNERS = ("ff_n40C_1v95", "tt_025C_1v80", "ss_100C_1v60")
EDGES = ("rising_edge", "falling_edge")


def fail(message):
    print(f"view-corners: FAIL {message}")
    sys.exit(1)


def groups(text, start, end):
    """Yield (header, body) of each brace group directly inside text[start:end]."""
    depth = 0
    header_start = start
    body_start = None
    header = None
    i = start
    while i < end:
        c = text[i]
        if c == "{":
            if depth == 0:
                header = text[header_start:i].strip()
                header = header.split(";")[-1].strip()
                body_start = i + 1
            depth += 1
        elif c == "}":
            depth -= 1
            if depth < 0:
                fail("unbalanced braces")
            if depth == 0:
                yield header, body_start, i
                header_start = i + 1
        elif c == ";" and depth == 0:
            header_start = i + 1
        i += 1
    if depth != 0:
        fail("unbalanced braces")


def attribute(text, start, end, name):
    """Value of a simple attribute directly inside the group."""
    depth = 0
    pattern = re.compile(r"\s*" + re.escape(name) + r"\s*:\s*([^;]*);")
    i = start
    while i < end:
        c = text[i]
        if c == "{":
            depth += 1
        elif c == "}":
            depth -= 1
        elif depth == 0:
            m = pattern.match(text, i)
            if m and (i == start or text[i - 1] in ";{}\n \t"):
                return m.group(1).strip().strip('"')
        i += 1
    return None


def values(text, start, end):
    m = re.search(r"values\s*\((.*?)\)\s*;", text[start:end], re.S)
    if not m:
        return None
    numbers = re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", m.group(1))
    if not numbers:
        return None
    return [float(n) for n in numbers]


def arcs(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such model")
    with open(path) as handle:
        text = handle.read()
    # Comments out, so that a brace inside one does not count.
    text = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), text, flags=re.S)
    found = {}
    libraries = list(groups(text, 0, len(text)))
    if len(libraries) != 1 or not libraries[0][0].startswith("library"):
        fail(f"{path}: not one library group")
    _, lib_start, lib_end = libraries[0]
    cells = [g for g in groups(text, lib_start, lib_end) if g[0].startswith("cell")]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, expected 1")
    _, cell_start, cell_end = cells[0]
    for header, pin_start, pin_end in groups(text, cell_start, cell_end):
        m = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', header)
        if not m:
            continue
        pins = [(m.group(2), pin_start, pin_end)]
        if m.group(1) == "bus":
            pins = []
            for sub, s_start, s_end in groups(text, pin_start, pin_end):
                n = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', sub)
                if n:
                    pins.append((n.group(1), s_start, s_end))
        for pin, p_start, p_end in pins:
            for t_header, t_start, t_end in groups(text, p_start, p_end):
                if not t_header.startswith("timing"):
                    continue
                kind = attribute(text, t_start, t_end, "timing_type")
                if kind not in EDGES:
                    continue
                related = attribute(text, t_start, t_end, "related_pin")
                early = attribute(text, t_start, t_end, "sdf_cond") is not None
                key = (pin, related, kind, "early" if early else "late")
                tables = {}
                for v_header, v_start, v_end in groups(text, t_start, t_end):
                    name = v_header.split("(")[0].strip()
                    if name in ("cell_rise", "cell_fall"):
                        numbers = values(text, v_start, v_end)
                        if numbers is None:
                            fail(f"{path}: {pin} from {related}: {name} has no values")
                        tables[name] = numbers
                if not tables:
                    fail(f"{path}: {pin} from {related}: no cell_rise or cell_fall")
                if key in found:
                    fail(f"{path}: arc {key} given twice")
                found[key] = tables
    if not found:
        fail(f"{path}: no clock-to-output arc")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", nargs="?")
    parser.add_argument("--top", default="arbroath_sic")
    for corner in ("ff", "tt", "ss"):
        parser.add_argument(f"--{corner}")
    args = parser.parse_args()

    paths = {}
    for short, corner in zip(("ff", "tt", "ss"), CORNERS):
        given = getattr(args, short)
        if given:
            paths[corner] = given
        elif args.views:
            paths[corner] = os.path.join(args.views, f"{args.top}_{corner}.lib")
        else:
            fail("give a views folder or all of --ff, --tt and --ss")

    models = {corner: arcs(paths[corner]) for corner in CORNERS}
    keys = set(models[CORNERS[0]])
    for corner in CORNERS[1:]:
        if set(models[corner]) != keys:
            missing = sorted(keys ^ set(models[corner]))[:3]
            fail(f"{corner}: arcs differ from {CORNERS[0]}'s, such as {missing}")

    worst = None
    misses = 0
    for key in sorted(keys):
        for table in ("cell_rise", "cell_fall"):
            present = [table in models[c][key] for c in CORNERS]
            if not all(present):
                if any(present):
                    fail(f"{key}: {table} is missing at some corner")
                continue
            spans = [(min(models[c][key][table]), max(models[c][key][table])) for c in CORNERS]
            for (lo_a, hi_a), (lo_b, hi_b), a, b in zip(spans, spans[1:], CORNERS, CORNERS[1:]):
                if not (lo_a < lo_b and hi_a < hi_b):
                    misses += 1
                    if misses <= 10:
                        print(f"view-corners: {key[0]} from {key[1]} ({key[3]}) {table}: "
                              f"{a} {lo_a:.4f}..{hi_a:.4f} ns is not under {b} {lo_b:.4f}..{hi_b:.4f} ns")
            ratio = spans[2][0] / spans[0][0] if spans[0][0] > 0 else float("inf")
            if worst is None or ratio < worst[0]:
                worst = (ratio, key, table, spans[0][0], spans[2][0])
    if worst is None:
        fail("no cell_rise or cell_fall table compared")
    if misses:
        fail(f"{misses} tables out of corner order")
    ratio, key, table, fast, slow = worst
    print(f"view-corners: PASS {len(keys)} clock-to-output arcs ordered ff < tt < ss; "
          f"smallest slow/fast ratio {ratio:.2f} at {key[0]} ({key[3]}) {table}, "
          f"{fast:.4f} ns against {slow:.4f} ns")


if __name__ == "__main__":
    main()

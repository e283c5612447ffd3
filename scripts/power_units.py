#!/usr/bin/env python3
# ============================================================================
#  power_units.py : routed power by group and by unit
# ============================================================================

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict


def fail(message):
    sys.exit("power_units: " + message)


# ----------------------------------------------------------------------------
#  Cells
# ----------------------------------------------------------------------------
# The specification's 4 mA at 1.8 V for each active SRAM, which their
# Liberty leaves out, as sign-off's limits count it.
SRAM_SUPPLY_MW = 4.0 * 1.8

CLOCK_GATE = re.compile(r"__s?dlclkp_")
SEQUENTIAL = re.compile(r"__(s?e?df|dlx|dlr)")
MACRO = re.compile(r"^sky130_sram_")
# Activity origins of the layout tool that come from the simulation records
RECORDED = ("user", "saif")
GROUPS = ["clock tree", "clock gates", "sequential", "combinational", "macros"]

# Cells that the layout tool added outside the clock tree, by name. Logic
# that synthesis or the tool flattened keeps no unit in its name and takes
# one through its nets instead.
ADDED_CELLS = [(re.compile(r"hold\d"), "hold buffers"),
               (re.compile(r"(rebuffer|load_slew|max_cap|antbuf|antload|input|output)\d"), "repair buffers"),
               (re.compile(r"(reset_tree_|scan_en_buffer_|scan_\w+_port)"), "reset and scan enable trees"),
               (re.compile(r"\w+_driver$"), "SRAM pin drivers"),
               (re.compile(r"ANTENNA_"), "antenna diodes")]
FLAT_LOGIC = re.compile(r"(_\d+_|remap\d+)$")

# Nets wider than this are control fans (enables, resets, selects) that
# would pull logic across units, so attribution does not follow them.
ATTRIBUTION_FANOUT = 32


def group_of(cell, clock):
    if MACRO.match(cell):
        return "macros"
    if CLOCK_GATE.search(cell):
        return "clock gates"
    if clock:
        return "clock tree"
    if SEQUENTIAL.search(cell):
        return "sequential"
    return "combinational"


def unit_of(name):
    """Unit of a hierarchical name; lanes stand as u_lane_array/g_lane[N]."""
    if "." not in name:
        return None
    unit, rest = name.split(".", 1)
    lane = re.match(r"(g_lane\[\d+\])\.", rest)
    if unit == "u_lane_array":
        return "u_lane_array/" + (lane.group(1) if lane else "shared")
    return unit


def natural(name):
    return [int(text) if text.isdigit() else text for text in re.split(r"(\d+)", name)]


def unit_rows(names):
    """Label and members of each row: the units, each lane beneath the lane
    array, then the rows of cells of no unit."""
    for unit in sorted({name.split("/")[0] for name in names if name.startswith("u_")}, key=natural):
        members = sorted((name for name in names if name.split("/")[0] == unit), key=natural)
        yield unit, members
        if members != [unit]:
            for member in members:
                yield "  " + member.split("/", 1)[1], [member]
    for name in sorted(name for name in names if not name.startswith("u_")):
        yield name, [name]


# ----------------------------------------------------------------------------
#  Inputs
# ----------------------------------------------------------------------------
def read_table(path, columns, empty=False):
    """Notes and rows of a tab-separated table of the layout tool."""
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))
    notes, rows, header = [], [], None
    with handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                notes.append(line[1:].strip())
            elif line:
                fields = line.split("\t")
                if header is None:
                    header = fields
                    if header != columns:
                        fail("%s:%d: columns %s, expected %s" % (path, line_number, " ".join(header), " ".join(columns)))
                elif len(fields) != len(columns):
                    fail("%s:%d: %d fields, expected %d" % (path, line_number, len(fields), len(columns)))
                else:
                    rows.append((line_number, fields))
    if header is None or not (rows or empty):
        fail("%s has no rows" % path)
    return notes, rows


def number(path, line, text, low=-math.inf, high=math.inf):
    try:
        value = float(text)
    except ValueError:
        fail("%s:%d: %r is not a number" % (path, line, text))
    if not math.isfinite(value) or not low <= value <= high:
        fail("%s:%d: %r is out of range" % (path, line, text))
    return value


def read_instances(path):
    columns = ["instance", "cell", "clock", "internal", "switching", "leakage", "total"]
    notes, rows = read_table(path, columns)
    instances = {}
    for line, fields in rows:
        name, cell, clock = fields[:3]
        if clock not in ("0", "1"):
            fail("%s:%d: clock flag %r, expected 0 or 1" % (path, line, clock))
        power = [number(path, line, text) * 1e3 for text in fields[3:]]
        if abs(sum(power[:3]) - power[3]) > 1e-4 * abs(power[3]) + 1e-9:
            fail("%s:%d: the parts do not add up to the total" % (path, line))
        instances[name] = (cell, clock == "1", power)
    return notes, instances


def read_groups(path):
    """Total of report_power's own groups, in mW."""
    try:
        with open(path) as handle:
            groups = json.load(handle)
        return {name: 1e3 * float(values["total"]) for name, values in groups.items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail("cannot read the groups of %s: %s" % (path, error))


def read_netlist(path):
    """Nets of each instance of a flat Verilog netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))
    nets = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        connections = re.findall(r"\.\w+\(\s*\{?(.*?)\}?\s*\)\s*(?:,|$)", match.group(3), re.S)
        names = [name.strip().lstrip("\\") for group in connections for name in group.split(",")]
        nets[match.group(2).lstrip("\\")] = [name for name in names if name and "'" not in name]
    if not nets:
        fail("%s has no instances" % path)
    return nets


# ----------------------------------------------------------------------------
#  Units
# ----------------------------------------------------------------------------
def attribute(instances, netlist):
    """Row of every instance. Flattened logic takes the unit that most of its
    nearest named neighbours belong to, as unit_picture.py colours it."""
    row, free = {}, set()
    for name, (cell, clock, _) in instances.items():
        unit = unit_of(name)
        added = next((label for pattern, label in ADDED_CELLS if pattern.match(name)), None)
        if clock or CLOCK_GATE.search(cell):
            row[name] = unit or "clock tree"
        elif unit:
            row[name] = unit
        elif added:
            row[name] = added
            free.add(name)
        elif FLAT_LOGIC.match(name):
            free.add(name)
        else:
            row[name] = "other cells"

    missing = [name for name in instances if name not in netlist]
    if missing:
        fail("%d instances are not in the netlist, such as %s" % (len(missing), missing[0]))
    members = defaultdict(list)
    for name, nets in netlist.items():
        if name in instances:
            for net in set(nets):
                members[net].append(name)
    members = {net: names for net, names in members.items() if len(names) <= ATTRIBUTION_FANOUT}

    label = {name: unit for name, unit in row.items() if unit_of(name)}
    frontier = list(label)
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for net in netlist[name]:
                for other in members.get(net, ()):
                    if other in free and other not in label:
                        votes[other][label[name]] += 1
        for name, counts in votes.items():
            label[name] = counts.most_common(1)[0][0]
        frontier = list(votes)

    for name in free:
        if name not in row:
            row[name] = label.get(name, "logic of no unit")
    return row


# ----------------------------------------------------------------------------
#  Tables
# ----------------------------------------------------------------------------
def power_table(title, rows, total):
    lines = [title, "%-34s %7s %9s %9s %9s %9s %9s %6s" % (
        "", "cells", "internal", "switching", "leakage", "SRAM", "total", "share")]
    for name, (count, parts) in rows:
        lines.append("%-34s %7d %9.2f %9.2f %9.4f %9.2f %9.2f %5.1f%%" % (
            name, count, parts[0], parts[1], parts[2], parts[3], sum(parts), 100.0 * sum(parts) / total))
    return lines


def combined(totals, members):
    return (sum(totals[name][0] for name in members),
            [sum(totals[name][1][index] for name in members) for index in range(4)])


def sums(instances, key):
    totals = defaultdict(lambda: [0, [0.0, 0.0, 0.0, 0.0]])
    for name, (cell, clock, power) in instances.items():
        entry = totals[key(name, cell, clock)]
        entry[0] += 1
        for index in range(3):
            entry[1][index] += power[index]
        if MACRO.match(cell):
            entry[1][3] += SRAM_SUPPLY_MW
    return totals


def gate_table(path, gates):
    lines = ["Clock gates: share of clock cycles in which the gate opens"]
    if not gates:
        return lines + ["(no clock gates in the netlist)"]
    lines.append("%-44s %-28s %8s %9s  %s" % ("gate", "cell", "GCLK/CLK", "GATE at 1", "GCLK activity"))
    for line, (name, cell, clock_density, gated_density, gate_duty, origin) in sorted(
            gates, key=lambda row: natural(row[1][0])):
        share = number(path, line, gated_density, 0) / number(path, line, clock_density, 1e-30)
        lines.append("%-44s %-28s %8.3f %9.3f  %s" % (name, cell, share, number(path, line, gate_duty, 0, 1),
                                                      "recorded" if origin in RECORDED else origin))
    return lines


def enable_table(path, registers):
    shares = defaultdict(list)
    counts = Counter()
    estimated = 0
    for line, (name, _, select, loading, _, duty, origin) in registers:
        unit = unit_of(name) or "no unit"
        counts[unit] += 1
        if select == "-":
            continue
        if loading not in ("0", "1"):
            fail("%s:%d: loading value %r, expected 0 or 1" % (path, line, loading))
        duty = number(path, line, duty, 0, 1)
        shares[unit].append(duty if loading == "1" else 1.0 - duty)
        estimated += origin not in RECORDED

    lines = ["Registers with a load enable: share of time at which the select of the feedback multiplexer loads",
             "(enabled: D comes through a multiplexer from Q under one select net; a load condition that",
             "synthesis spread over several nets has no such net and is not counted)",
             "%-34s %9s %9s %10s" % ("unit", "registers", "enabled", "mean load")]
    rows = list(unit_rows(counts)) + [("total", list(counts))]
    for label, members in rows:
        values = [value for member in members for value in shares.get(member, [])]
        lines.append("%-34s %9d %9d %10s" % (label, sum(counts[member] for member in members), len(values),
                                              "%.3f" % (sum(values) / len(values)) if values else "-"))
    if estimated:
        lines.append("%d selects have no activity from the run and were estimated by the layout tool" % estimated)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Routed power by group and by unit.")
    parser.add_argument("folder", help="folder of the layout tool's power tables")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist of the same layout")
    arguments = parser.parse_args()
    folder = arguments.folder

    notes, instances = read_instances(os.path.join(folder, "instances.tsv"))
    tool_groups = read_groups(os.path.join(folder, "groups.json"))
    _, gates = read_table(os.path.join(folder, "clock_gates.tsv"),
                          ["instance", "cell", "clock_density", "gated_density", "gate_duty", "origin"], empty=True)
    _, registers = read_table(os.path.join(folder, "enables.tsv"),
                              ["register", "cell", "select", "loading_value", "density", "duty", "origin"])
    netlist = read_netlist(arguments.netlist)

    # Check against the tool's own total
    groups = sums(instances, lambda name, cell, clock: group_of(cell, clock))
    cell_power = sum(sum(parts[:3]) for _, parts in groups.values())
    if cell_power <= 0:
        fail("the instances of %s carry no power" % folder)
    if "Total" not in tool_groups:
        fail("the groups of the layout tool have no total")
    if abs(cell_power - tool_groups["Total"]) > 0.005 * tool_groups["Total"]:
        fail("the instances add up to %.2f mW, the layout tool's total is %.2f mW" % (cell_power, tool_groups["Total"]))
    sram_count = sum(1 for cell, _, _ in instances.values() if MACRO.match(cell))
    total = cell_power + SRAM_SUPPLY_MW * sram_count

    # How the figures differ from sign-off's
    lines = ["# Power on the workload run, in mW"] + ["# " + note for note in notes]
    lines += ["# Both read the typical corner; this report times the flow's own nominal extraction, sign-off",
              "# its own. Its activity is the simulator's four-state run of the final netlist over the whole run,",
              "# reset and set-up included, with flip-flops switching 1 ns after the clock, logic without delay and",
              "# time at X counted as neither 0 nor 1; sign-off's comes from a run without cell delays. Neither",
              "# has glitches, so both leave glitch power out.",
              "# The SRAM column adds %.1f mW for each of the %d SRAMs, which their Liberty leaves out."
              % (SRAM_SUPPLY_MW, sram_count), ""]

    # Groups
    lines += power_table("Power by group", [(name, groups[name]) for name in GROUPS if name in groups], total)
    lines.append("%-34s %7d %52.2f" % ("total", len(instances), total))
    lines.append("The layout tool's own groups: " + ", ".join(
        "%s %.2f" % (name, value) for name, value in tool_groups.items() if value > 0))
    lines.append("")

    # Units
    row = attribute(instances, netlist)
    units = sums(instances, lambda name, cell, clock: row[name])
    lines += power_table("Power by unit (flattened logic counted with the unit of its nets)",
                         [(label, combined(units, members)) for label, members in unit_rows(units)], total)
    lines.append("%-34s %7d %52.2f" % ("total", len(instances), total))
    lines.append("")

    lines += gate_table(os.path.join(folder, "clock_gates.tsv"), gates) + [""]
    lines += enable_table(os.path.join(folder, "enables.tsv"), registers)
    print("\n".join(lines))


if __name__ == "__main__":
    main()

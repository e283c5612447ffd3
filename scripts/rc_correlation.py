#!/usr/bin/env python3
# ============================================================================
#  rc_correlation.py : layer RC estimate against routed extraction
# ============================================================================

import argparse
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from fit_layer_rc import LAYER_SHARE, MIN_LENGTH_UM, SIGNAL_LAYERS, InputError, read_def, read_spef  # noqa: E402

MEDIAN_LIMIT = 0.10
TOTAL_LIMIT = 0.05


def read_layer_rc(path):
    """Capacitance per um of each signal layer from the table."""
    table = Path(path)
    if not table.is_file():
        raise InputError(f"{path}: no layer RC table")
    caps = {}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        layer = re.fullmatch(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if layer:
            caps[layer.group(1)] = float(layer.group(3))
        elif not re.fullmatch(r"set_layer_rc\s+-via\s+\S+\s+-resistance\s+\S+|set_wire_rc\s+-(signal|clock)\s.*", line):
            raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
    missing = [layer for layer in SIGNAL_LAYERS if layer not in caps]
    if missing:
        raise InputError(f"{path}: no capacitance for {' '.join(missing)}")
    return caps


def main():
    parser = argparse.ArgumentParser(description="Correlate the layer RC estimate with extraction.")
    parser.add_argument("--layer-rc", required=True, help="fitted layer RC table")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="extraction at the setup corner (maximum RC)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF with the via definitions")
    parser.add_argument("--report", help="file for the correlation record")
    args = parser.parse_args()

    try:
        caps = read_layer_rc(args.layer_rc)
        if not Path(args.def_path).is_file():
            raise InputError(f"{args.def_path}: no routed DEF")
        routed = read_def(args.def_path, args.lef)
        extracted = read_spef(args.spef)
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"rc_correlation: {error}", file=sys.stderr)
        return 1

    # Per-net errors
    errors = {layer: [] for layer in SIGNAL_LAYERS}
    estimate_total = extracted_total = 0.0
    compared = 0
    for name, net in routed.items():
        if net["clock"] or name not in extracted:
            continue
        length = sum(net["lengths"].values())
        if length <= 0:
            continue
        estimate = sum(net["lengths"][layer] * caps[layer] for layer in SIGNAL_LAYERS)
        actual = extracted[name]["cap"]
        estimate_total += estimate
        extracted_total += actual
        compared += 1
        if length < MIN_LENGTH_UM or actual <= 0:
            continue
        for layer in SIGNAL_LAYERS:
            if net["lengths"][layer] >= LAYER_SHARE * length:
                errors[layer].append((estimate - actual) / actual)

    if compared == 0 or extracted_total <= 0:
        print("rc_correlation: no routed signal net matches the extraction", file=sys.stderr)
        return 1

    # Record
    lines = ["Layer RC correlation, estimate against extraction", "",
             f"Table       {args.layer_rc}", f"Layout      {args.def_path}", f"Extraction  {args.spef}", "",
             f"{'layer':<8}{'nets':>8}{'median':>10}{'bias':>10}{'limit':>8}  result"]
    failed = []
    for layer in SIGNAL_LAYERS:
        values = errors[layer]
        if not values:
            lines.append(f"{layer:<8}{0:>8}{'-':>10}{'-':>10}{MEDIAN_LIMIT:>8.0%}  FAIL (no net)")
            failed.append(layer)
            continue
        median = statistics.median(abs(value) for value in values)
        bias = statistics.median(values)
        result = "pass" if median <= MEDIAN_LIMIT else "FAIL"
        if result == "FAIL":
            failed.append(layer)
        lines.append(f"{layer:<8}{len(values):>8}{median:>10.2%}{bias:>+10.2%}{MEDIAN_LIMIT:>8.0%}  {result}")
    total = (estimate_total - extracted_total) / extracted_total
    result = "pass" if abs(total) <= TOTAL_LIMIT else "FAIL"
    if result == "FAIL":
        failed.append("total")
    lines += ["", f"{'total':<8}{compared:>8}{total:>+10.2%}{'':>10}{TOTAL_LIMIT:>8.0%}  {result}",
              f"estimate {estimate_total:.3f} pF, extraction {extracted_total:.3f} pF", ""]
    lines.append("PASS" if not failed else "FAIL: " + ", ".join(failed))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

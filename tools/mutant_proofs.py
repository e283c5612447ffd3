#!/usr/bin/env python3
# ============================================================================
#  mutant_proofs.py : equivalence proofs of mutants with gatesyn and eqcheck
# ============================================================================
"""Prove each mutant of scripts/mutant_copies.py's folder equal to the RTL.

    python3 tools/mutant_proofs.py OUT --lib CELLS.lib [--lib MACRO.lib ...]
        [--threads N] [--budget SECONDS] [--only NAME] [--expect equivalent|different] [--open]

For each OUT/NAME (in the order of OUT/order.txt): gatesyn writes the
reference of the unchanged scope (gold/) and synthesizes the changed one
(mut/), whose netlist gatesyn's own self-check proves against the changed
RTL; eqcheck then compares the two from a reset, with registers free, so
that a change which leaves a register's state apart but no output in any
cycle passes. An entry with "start": "alike" has the registers that no
reset sets start with the same values in both designs, as two simulations
from one start state do; others take the checker's default for them. The entry's expectation must be met: 'equivalent' needs exit
0, 'different' exit 1. Any other answer (2: no answer, 3 to 5: refused or
could not run) fails, as does a missing file or log line. --only and
--expect run one entry against another expectation, for the failing case.

An entry whose expectation is 'open' has had no answer yet: it is named but
not run, unless --open runs the open entries alone, each expected equivalent.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time


def fail(message):
    print(f"mutant-proofs: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, cwd, log):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def job_text(entry, libs, threads, budget, golden_x):
    scope = entry["scope"]
    quoted = ", ".join(f"'in/{os.path.basename(lib)}'" for lib in libs)
    resets = ", ".join(f"{port}: {level}" for port, level in scope["resets"].items())
    lines = [
        "input_paths:",
        "  - ['in/gold.v', 'in/gold.v.boxes']",
        "  - 'in/mutnet.v'",
        f"verilog_design1_top: {scope['top']}",
        f"verilog_design2_top: {scope['top']}",
        f"liberty_files: [{quoted}]",
        "coarse_cells: true",
        f"golden_x: {golden_x}",
        "registers: free",
        "mode: reset",
        f"clock: [{', '.join(scope['clocks'])}]",
        f"reset: {{{resets}}}",
        "reset_cycles: 1",
        "report_json: report.json",
        "log_file: eq.log",
        f"budget_wall_s: {budget}",
        f"threads: {threads}",
    ]
    # Several clocks: the pulse and crossing guard does not apply, as in the
    # block's own equivalence step.
    if len(scope["clocks"]) > 1:
        lines.append("control_rule: off")
    # Registers that no reset sets start alike in both designs, as in a
    # simulation from one start state.
    if entry.get("start") == "alike":
        lines.append("unset_registers: coupled")
    return "\n".join(lines) + "\n"


def prove(folder, entry, libs, threads, budget, expect):
    name = entry["name"]
    scope = entry["scope"]
    run_dir = os.path.realpath(os.path.join(folder, "run"))
    inputs = os.path.join(run_dir, "in")
    if os.path.exists(run_dir):
        shutil.rmtree(run_dir)
    os.makedirs(inputs)
    for lib in libs:
        shutil.copy(lib, inputs)
    lib_args = [arg for lib in libs for arg in ("--lib", os.path.realpath(lib))]
    files = scope["files"]

    status = run(["gatesyn", "ref", "--top", scope["top"], *lib_args,
                  "--findings", os.path.join(inputs, "gold.findings"),
                  "-o", os.path.join(inputs, "gold.v"), *files],
                 os.path.join(folder, "gold"), os.path.join(folder, "ref.log"))
    if status != 0 or not os.path.isfile(os.path.join(inputs, "gold.v.boxes")):
        fail(f"{name}: no reference written (exit {status}), see {folder}/ref.log")
    status = run(["gatesyn", "--top", scope["top"], *lib_args, "--same-polarity",
                  "--threads", str(threads), "-o", os.path.join(inputs, "mutnet.v"), *files],
                 os.path.join(folder, "mut"), os.path.join(folder, "synth.log"))
    with open(os.path.join(folder, "synth.log")) as handle:
        synth_log = handle.read()
    if status != 0 or not os.path.isfile(os.path.join(inputs, "mutnet.v")):
        fail(f"{name}: the changed scope was not synthesized (exit {status}), see {folder}/synth.log")
    if "[PROOF-001] self-check: proved" not in synth_log:
        fail(f"{name}: synthesis did not prove its netlist against the changed RTL, see {folder}/synth.log")

    # The netlist has to agree whatever an x of the reference holds, the
    # stricter of the checker's two readings, even where the findings show x.
    if not os.path.isfile(os.path.join(inputs, "gold.findings")):
        fail(f"{name}: the reference's findings were not written, see {folder}/ref.log")
    with open(os.path.join(inputs, "job.yaml"), "w") as handle:
        handle.write(job_text(entry, libs, threads, budget, "free"))

    start = time.time()
    status = run(["eqcheck", "--config", "in/job.yaml"], run_dir, os.path.join(run_dir, "eqcheck.log"))
    seconds = time.time() - start
    with open(os.path.join(run_dir, "eqcheck.log")) as handle:
        verdicts = [line.strip() for line in handle if "Verdict:" in line]
    if not verdicts:
        fail(f"{name}: eqcheck printed no verdict (exit {status}), see {run_dir}/eqcheck.log")
    verdict = verdicts[-1].split("Verdict:", 1)[1].strip()
    wanted = {"equivalent": 0, "different": 1}[expect]
    line = f"{name} ({scope['top']}): exit {status} in {seconds:.0f} s, expected {expect}: {verdict[:160]}"
    return status == wanted, line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("--only")
    parser.add_argument("--expect", choices=("equivalent", "different"))
    parser.add_argument("--open", action="store_true")
    args = parser.parse_args()

    order_path = os.path.join(args.out, "order.txt")
    if not os.path.isfile(order_path):
        fail(f"no {order_path}: run scripts/mutant_copies.py first")
    with open(order_path) as handle:
        names = handle.read().split()
    if args.only:
        if args.only not in names:
            fail(f"no entry {args.only} in {order_path}")
        names = [args.only]
    if not names:
        fail(f"{order_path} lists no entry")
    for lib in args.lib:
        if not os.path.isfile(lib):
            fail(f"no library {lib}")

    entries = []
    for name in names:
        folder = os.path.join(args.out, name)
        with open(os.path.join(folder, "entry.json")) as handle:
            entries.append((folder, json.load(handle)))

    passed = 0
    proved = 0
    for folder, entry in entries:
        is_open = entry["expect"] == "open"
        if is_open != args.open and not args.only:
            if is_open:
                print(f"mutant-proofs: OPEN {entry['name']} ({entry['scope']['top']}): no answer yet, "
                      "not run here (make mutant-proofs-open runs it)", flush=True)
            continue
        expect = args.expect or ("equivalent" if is_open else entry["expect"])
        ok, line = prove(folder, entry, args.lib, args.threads, args.budget, expect)
        print(f"mutant-proofs: {'PASS' if ok else 'FAIL'} {line}", flush=True)
        passed += ok
        proved += 1
    if proved == 0:
        fail("no entry was run")
    print(f"mutant-proofs: {passed} of {proved} entries as expected")
    sys.exit(0 if passed == proved else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
#  mutant_copies.py : sources of the mutant equivalence proofs
# ============================================================================
"""Write, for each entry of the mutant list, the sources of its proof.

    python3 scripts/mutant_copies.py DESIGN.json tests/mutants/mutants.json OUT

For each entry NAME, OUT/NAME/gold holds copies of the files of its scope as
they are, OUT/NAME/mut the same files with the entry's edits, and
OUT/NAME/entry.json the entry with the scope's top, file order, clocks and
resets filled in; OUT/order.txt lists the entries in order. A scope whose files are "design" is the whole block, with
the files, clocks and resets of the design description.

An edit names a file of the scope and a text that must stand in that file
exactly once (after the entry's earlier edits), so that a change of the RTL
which moves or removes the mutated line stops the check instead of proving
something else. Exit 1 on any such fault.
"""

import json
import os
import shutil
import sys


def fail(message):
    print(f"mutant_copies: {message}", file=sys.stderr)
    sys.exit(1)


def scope_of(entry, design):
    scope = dict(entry["scope"])
    if scope.get("files") == "design":
        scope["files"] = list(design["files"])
        scope["clocks"] = [clock["port"] for clock in design["clocks"]]
        resets = [design["reset"]] + list(design.get("more_resets") or [])
        scope["resets"] = {reset["port"]: 0 if reset["active"] == "low" else 1 for reset in resets}
    for key in ("top", "files", "clocks", "resets"):
        if not scope.get(key):
            fail(f"entry {entry['name']}: the scope has no {key}")
    return scope


def main():
    if len(sys.argv) != 4:
        fail("usage: mutant_copies.py DESIGN.json MUTANTS.json OUT")
    design_path, list_path, out = sys.argv[1:]
    with open(design_path) as handle:
        design = json.load(handle)
    with open(list_path) as handle:
        entries = json.load(handle)
    if not entries:
        fail(f"{list_path} lists no mutant")

    names = set()
    os.makedirs(out, exist_ok=True)
    for entry in entries:
        name = entry["name"]
        if name in names:
            fail(f"entry {name} stands twice")
        names.add(name)
        if entry.get("expect") not in ("equivalent", "different", "open"):
            fail(f"entry {name}: expect must be 'equivalent', 'different' or 'open'")
        if not entry.get("edits"):
            fail(f"entry {name} has no edit")
        scope = scope_of(entry, design)

        bases = [os.path.basename(path) for path in scope["files"]]
        if len(set(bases)) != len(bases):
            fail(f"entry {name}: two files of the scope share a name")
        texts = {}
        for path in scope["files"]:
            if not os.path.isfile(path):
                fail(f"entry {name}: no file {path}")
            with open(path) as handle:
                texts[path] = handle.read()

        changed = dict(texts)
        for number, edit in enumerate(entry["edits"], 1):
            path = edit["file"]
            if path not in changed:
                fail(f"entry {name}, edit {number}: {path} is not a file of the scope")
            count = changed[path].count(edit["old"])
            if count != 1:
                fail(f"entry {name}, edit {number}: the text to change stands {count} times in {path}, not once")
            changed[path] = changed[path].replace(edit["old"], edit["new"])
        if changed == texts:
            fail(f"entry {name}: the edits change nothing")

        folder = os.path.join(out, name)
        if os.path.exists(folder):
            shutil.rmtree(folder)
        for side, sources in (("gold", texts), ("mut", changed)):
            os.makedirs(os.path.join(folder, side))
            for path, text in sources.items():
                with open(os.path.join(folder, side, os.path.basename(path)), "w") as handle:
                    handle.write(text)
        record = dict(entry)
        record["scope"] = dict(scope, files=bases)
        with open(os.path.join(folder, "entry.json"), "w") as handle:
            json.dump(record, handle, indent=2)
        print(f"mutant_copies: {name} ({entry['expect']}): {scope['top']}, "
              f"{len(bases)} files, {len(entry['edits'])} edits")

    with open(os.path.join(out, "order.txt"), "w") as handle:
        handle.write("\n".join(entry["name"] for entry in entries) + "\n")


if __name__ == "__main__":
    main()

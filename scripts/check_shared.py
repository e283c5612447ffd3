#!/usr/bin/env python3
# ============================================================================
#  check_shared.py : shared flow files against the block's own names
# ============================================================================

import argparse
import glob
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The stage scripts, settings and technology set-up of flow/, the make
# includes of the layout and views, and the scripts that fit and hold the
# layer RC table and the stage margins are shared. The block's own files
# stand in block/, constraints/, signoff/, tb/, and its own checks in
# scripts/ and tools/checks.mk.
SHARED = [
    "flow/*",
    "flow/tech/*",
    "tools/pnr.mk",
    "tools/route.mk",
    "tools/synth.mk",
    "tools/views.mk",
    "tools/synth.tcl",
    "scripts/fit_layer_rc.py",
    "scripts/rc_correlation.py",
    "scripts/stage_margins",
    "scripts/handoff_sdc.tcl",
]

# A name found under more than one kind is reported under the first.
KINDS = ["top", "macro", "module", "instance", "port", "port prefix"]

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")
DIRECTION = re.compile(r"\b(?:input|output|inout)\b")
PORT_ROW = re.compile(r"^(\w+)\s+(?:in|out|inout)\s+\d+\s")
INSTANCE = re.compile(r"\b(u_\w+)\s*(?:\[[^\]]*\]\s*)?\(")
DECLARED = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)
TYPE_WORDS = {"logic", "wire", "reg", "var", "tri", "bit", "byte", "int", "integer",
              "signed", "unsigned", "input", "output", "inout"}


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"cannot read {path}: {error}") from error


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# ----------------------------------------------------------------------------
#  Names of the block
# ----------------------------------------------------------------------------
def top_ports(text, top):
    """Port names of the ANSI header of module top."""
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        return set()
    end = text.find(");", start.end())
    header = text[start.end():end if end >= 0 else len(text)]
    directions = list(DIRECTION.finditer(header))
    ports = set()
    for index, match in enumerate(directions):
        stop = directions[index + 1].start() if index + 1 < len(directions) else len(header)
        segment = re.sub(r"\[[^\]]*\]|\w+::\w+", " ", header[match.start():stop])
        ports.update(name for name in IDENTIFIER.findall(segment) if name not in TYPE_WORDS)
    return ports


def interface_ports(text):
    return {match.group(1) for line in text.splitlines() if (match := PORT_ROW.match(line))}


def block_names(root, interface):
    design_path = root / "design.json"
    try:
        design = json.loads(read_text(design_path))
        top = design["top"]
        files = list(design["files"])
        macros = list(design["macros"])
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"{design_path}: no top, files or macros ({error})") from error
    if not top or not files or not macros:
        raise CannotRun(f"{design_path}: top, files or macros is empty")

    rtl = sorted(set(files) | {str(path.relative_to(root)) for path in root.glob("rtl/*.sv")})
    modules = {Path(name).stem for name in files}
    instances = set()
    ports = set()
    for name in rtl:
        text = strip_comments(read_text(root / name))
        modules.update(DECLARED.findall(text))
        instances.update(INSTANCE.findall(text))
        ports |= top_ports(text, top)
    if not ports:
        raise CannotRun(f"no header of module {top} in the RTL of {design_path}")
    if not instances:
        raise CannotRun("no u_ instance found in the RTL")

    documented = interface_ports(read_text(interface))
    if not documented:
        raise CannotRun(f"{interface}: no port table")
    ports |= documented

    # Interface prefixes that several ports share, as a glob of ports uses them
    heads = {}
    for port in ports:
        if "_" in port:
            head = port[:port.index("_") + 1]
            heads[head] = heads.get(head, 0) + 1
    prefixes = {head for head, count in heads.items() if count > 1}

    names = {}
    for kind, group in zip(KINDS, [{top}, set(macros), modules, instances, ports, prefixes]):
        for name in group:
            names.setdefault(name, kind)
    return names


# ----------------------------------------------------------------------------
#  Files to check
# ----------------------------------------------------------------------------
def shared_files(root, patterns):
    found = []
    for pattern in patterns:
        matches = sorted(path for path in glob.glob(str(root / pattern)) if Path(path).is_file())
        matches = [path for path in matches if not path.endswith(".pyc")]
        if not matches:
            raise CannotRun(f"no file matches {pattern}")
        found.extend(matches)
    return found


def display(path, root):
    try:
        return str(Path(path).resolve().relative_to(root))
    except ValueError:
        return str(path)


def main():
    parser = argparse.ArgumentParser(description="Refuse shared flow files that name an object of the block.")
    parser.add_argument("files", nargs="*", help="files to check; default the shared part of the flow")
    parser.add_argument("--root", default=str(ROOT), help="repository with design.json and rtl/")
    parser.add_argument("--interface", help="interface document with the port table")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    interface = Path(args.interface) if args.interface else root / "doc" / "interface.rst"
    try:
        names = block_names(root, interface)
        paths = args.files or shared_files(root, SHARED)
        texts = {path: read_text(path) for path in paths}
    except CannotRun as error:
        print(f"check_shared: cannot run: {error}", file=sys.stderr)
        return 2

    findings = []
    for path, text in texts.items():
        for number, line in enumerate(text.splitlines(), 1):
            seen = set()
            for name in IDENTIFIER.findall(line):
                if name in names and name not in seen:
                    seen.add(name)
                    findings.append((display(path, root), number, names[name], name, line.strip()))

    for path, number, kind, name, line in findings:
        print(f"{path}:{number}: {kind} {name}  | {line[:90]}")
    files = len({finding[0] for finding in findings})
    if findings:
        print(f"check_shared: FAIL, {len(findings)} names of the block in {files} of {len(texts)} files")
        return 1
    print(f"check_shared: PASS, {len(texts)} files name no object of the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())

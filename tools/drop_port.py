# ============================================================================
#  drop_port.py : copy of a netlist without one top-level output
# ============================================================================
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: drop_port.py PORT NETLIST_IN NETLIST_OUT")
port, source, target = sys.argv[1:]
text = open(source).read()

header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
if not header:
    sys.exit(f"drop_port: no module header in {source}")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"drop_port: {source} has no port {port}")
names.remove(port)
text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
if count != 1:
    sys.exit(f"drop_port: no output declaration of {port} in {source}")

open(target, "w").write(text)

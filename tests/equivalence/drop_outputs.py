"""Turn output ports of a structural netlist's first module into plain wires.

python3 drop_outputs.py PORT.. < netlist.v > copy.v
"""
import re
import sys


def drop(text, ports):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("not a port of the module: " + " ".join(missing))
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", text, count=1)
        if count != 1:
            sys.exit("no output declaration for " + port)
    return text


if __name__ == "__main__":
    sys.stdout.write(drop(sys.stdin.read(), sys.argv[1:]))

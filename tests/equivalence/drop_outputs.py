"""Turn output ports of a structural netlist's first module into plain wires.

python3 drop_outputs.py PORT.. < netlist.v > copy.v

A port given with a range (scan_out[3:0]) loses only those bits. The rest
stays an output of the same name, fed from a wire that takes the whole bus.
"""
import re
import sys

# escaped names, strings, comments and pin names are passed over when renaming
TOKEN = re.compile(r'\\\S+|"(?:\\.|[^"\\])*"|/\*.*?\*/|//[^\n]*|\.\s*[A-Za-z_][\w$]*|[A-Za-z_][\w$]*', re.S)


def output_declaration(port):
    return re.compile(r"^(\s*)output(\s+(?:wire\s+)?)(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?" + re.escape(port) + r"\s*;", re.M)


def drop_whole(text, port):
    text, count = output_declaration(port).subn(
        lambda match: match.group(1) + "wire" + match.group(2) + (match.group(3) or "") + port + ";", text, count=1)
    if count != 1:
        sys.exit("no output declaration for " + port)
    return text


def drop_bits(text, body_start, port, high, low):
    end = text.find("endmodule", body_start)
    if end < 0:
        sys.exit("no endmodule")
    body = text[body_start:end]

    declaration = output_declaration(port).search(body)
    if declaration is None or declaration.group(3) is None:
        sys.exit("no output bus declaration for " + port)
    msb, lsb = int(declaration.group(4)), int(declaration.group(5))
    if msb < lsb or not lsb <= low <= high <= msb:
        sys.exit("bits %d:%d are not inside %s[%d:%d]" % (high, low, port, msb, lsb))
    if low == lsb and high < msb:
        kept = (msb, high + 1)
    elif high == msb and low > lsb:
        kept = (low - 1, lsb)
    else:
        sys.exit("the kept bits of %s must be one range" % port)

    whole = port + "_whole"
    if re.search(r"\b" + re.escape(whole) + r"\b", text):
        sys.exit(whole + " is already a name in the netlist")

    # rename the bus inside the module, then declare the narrower port
    def rename(match):
        return whole if match.group(0) == port else match.group(0)

    body = TOKEN.sub(rename, body)
    declared_wire = re.search(r"^\s*wire\s+\[[^\]]+\]\s*" + re.escape(whole) + r"\s*;", body, re.M)
    declaration = output_declaration(whole).search(body)
    replacement = "%soutput [%d:%d] %s;" % (declaration.group(1), kept[0], kept[1], port)
    if declared_wire is None:
        replacement += "\n  wire [%d:%d] %s;" % (msb, lsb, whole)
    body = body[:declaration.start()] + replacement + body[declaration.end():]
    body += "  assign %s = %s[%d:%d];\n" % (port, whole, kept[0], kept[1])
    return text[:body_start] + body + text[end:]


def drop(text, ports):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        bits = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
        name = bits.group(1) if bits else port
        if name not in names:
            sys.exit("not a port of the module: " + name)
        if bits:
            text = drop_bits(text, header.end(), name, int(bits.group(2)), int(bits.group(3)))
        else:
            names.remove(name)
            text = drop_whole(text, name)
    kept = ", ".join(names)
    return text[:header.start(1)] + kept + text[header.end(1):]


if __name__ == "__main__":
    sys.stdout.write(drop(sys.stdin.read(), sys.argv[1:]))

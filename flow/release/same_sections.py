#!/usr/bin/env python3
"""Compare the die area and the pins of two DEF files byte for byte."""

import argparse
import hashlib
import sys


def sections(path):
    die = None
    pins = []
    inside = False
    try:
        handle = open(path, "rb")
    except OSError as error:
        raise SystemExit(f"sections FAIL: {error}")
    with handle:
        for line in handle:
            if inside:
                pins.append(line)
                if line.split()[:2] == [b"END", b"PINS"]:
                    inside = False
                    break
            elif line.startswith(b"DIEAREA"):
                die = line
            elif line.startswith(b"PINS "):
                inside = True
                pins.append(line)
    if die is None or not pins or inside:
        raise SystemExit(f"sections FAIL: {path} has no complete DIEAREA and PINS sections")
    return {"die area": die, "pins": b"".join(pins)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a", required=True, metavar="DEF")
    parser.add_argument("--b", required=True, metavar="DEF")
    parser.add_argument("--level", required=True)
    options = parser.parse_args()

    first = sections(options.a)
    second = sections(options.b)
    same = True
    for name in first:
        digests = [hashlib.sha256(text[name]).hexdigest()[:16] for text in (first, second)]
        equal = first[name] == second[name]
        same = same and equal
        print(f"sections {options.level} {name}: {len(first[name])} and {len(second[name])} bytes, "
              f"sha256 {digests[0]} and {digests[1]}, {'equal' if equal else 'DIFFERENT'}")
    print(f"sections {options.level} {'pass' if same else 'FAIL'}")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""List the patch rectangles of the edited DEF's regular nets.

The router adds small patches (DEF 'RECT' items of a net's routing) for the
minimum-area rule. The wire path iterator that eco/scripts/eco_route_held.tcl
uses to turn a held net's wire into special boxes leaves them out, so this
script lists them for that script: one line a patch with the net's name,
the layer and the rectangle in database units.

It fails on a RECT item that it cannot parse, and when the section has no
patch at all.
"""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")
PATCH = re.compile(r"(?:NEW|ROUTED|FIXED) (\S+)(?: TAPER| TAPERRULE \S+| STYLE \d+| MASK \d+)* \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patches = 0
    in_nets = False
    net = None
    with open(args.def_file) as source, open(args.out, "w") as out:
        for line in source:
            if re.match(r"^NETS \d+ ;", line):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            match = ENTRY.match(line)
            if match:
                net = match.group(1).replace("\\", "")
            if " RECT " not in line:
                continue
            found = PATCH.search(line)
            if not found or net is None:
                raise SystemExit(f"eco_patches: unparsed patch line: {line.strip()[:100]}")
            layer = found.group(1)
            x, y, dx1, dy1, dx2, dy2 = (int(value) for value in found.groups()[1:])
            out.write(f"{net} {layer} {x + dx1} {y + dy1} {x + dx2} {y + dy2}\n")
            patches += 1
    if not in_nets:
        raise SystemExit("eco_patches: the DEF has no NETS section")
    if patches == 0:
        raise SystemExit("eco_patches: no patch in the NETS section")
    print(f"eco_patches: {patches} patches listed")


if __name__ == "__main__":
    sys.exit(main())

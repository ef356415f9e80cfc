#!/usr/bin/env python3
"""List the held nets of the corner markers that the corner fix left.

eco/scripts/eco_corner_fix.py writes a 'left:' line for each corner-spacing
marker that it could not patch, with the layer, the marker's box and the two
nets. Where one of the two nets was routed by the ECO (--routed lists) and the
other is held, the held net is appended to the release list, and eco-tapped
routes it again with the tapped nets, so that the router sees both as routed
nets. The script exits with 1 when no such held net is left to add, and with 2
on a line that it cannot read.
"""
import argparse
import re
import sys

from eco_release import names

LEFT = re.compile(r"^left: (\S+) \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) (\S+(?: \S+)?): (.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True, help="the corner fix's log (reports/eco_corner_fix.txt)")
    parser.add_argument("--routed", required=True, action="append",
                        help="a list of the nets that the ECO routed; may be given more than once")
    parser.add_argument("--release", required=True, help="the release list, appended to")
    args = parser.parse_args()

    routed = set()
    for path in args.routed:
        routed |= names(path)
    released = names(args.release)
    add = []
    left = 0
    with open(args.log) as handle:
        for line in handle:
            if not line.startswith("left:"):
                continue
            match = LEFT.match(line.rstrip("\n"))
            if not match:
                print(f"eco_tapped_release: unparsed line of {args.log}: {line.rstrip()}", file=sys.stderr)
                return 2
            left += 1
            nets = [name.replace("\\", "") for name in match.group(6).split()]
            held = [name for name in nets if name not in routed]
            if len(nets) != 2 or len(held) != 1:
                continue
            if held[0] not in released and held[0] not in add:
                add.append(held[0])
    print(f"eco_tapped_release: {left} markers left by the corner fix, {len(add)} held nets to route with the tapped nets")
    if not add:
        return 1
    with open(args.release, "a") as handle:
        for name in add:
            handle.write(name + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

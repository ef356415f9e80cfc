#!/usr/bin/env python3
"""List the held nets that a failed ECO routing run left in violations.

eco/scripts/eco_route_held.tcl holds every untouched net fixed. Where the
router's report (detailed_route -output_drc) names a violation between a net
that it routed and a held net, the held net's wire stands in the way, and
the next run routes that net again. This script appends such held nets to
the release list and fails when the report has no violation, when a
violation names no net, or when it finds no held net to add, since another
run would then end the same way.

The router's checker on the spliced design (eco/scripts/eco_check_route.tcl)
writes a report of the same format, in which every net is an ordinary one;
there a marker may name a cell's obstruction and no net, and --netless skip
counts such markers and leaves them to the next check instead of failing.
"""
import argparse
import re
import sys

SUPPLIES = {"VDD", "VSS"}


def names(path):
    try:
        with open(path) as handle:
            return {line.strip().replace("\\", "") for line in handle if line.strip()}
    except FileNotFoundError:
        return set()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--routed", required=True, action="append",
                        help="a list of the nets that the run routed; may be given more than once")
    parser.add_argument("--release", required=True)
    parser.add_argument("--netless", choices=("fail", "skip"), default="fail")
    args = parser.parse_args()

    routed = set()
    for path in args.routed:
        routed |= names(path)
    released = names(args.release)

    with open(args.report) as handle:
        text = handle.read()
    violations = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n", text)
    if not violations:
        raise SystemExit("eco_release: the report lists no violation")
    add = set()
    netless = 0
    for kind, sources in violations:
        nets = [name.replace("\\", "") for name in re.findall(r"net:(\S+)", sources)]
        if not nets:
            if args.netless == "skip":
                netless += 1
                continue
            raise SystemExit(f"eco_release: a {kind} violation names no net: {sources}")
        if any(net in routed for net in nets):
            add |= {net for net in nets if net not in routed and net not in SUPPLIES}
    add -= released
    if netless:
        print(f"eco_release: {netless} violations name no net and release nothing")
    if not add:
        raise SystemExit("eco_release: no held net to release; another run would end the same way")
    with open(args.release, "a") as handle:
        for net in sorted(add):
            handle.write(net + "\n")
    print(f"eco_release: {len(add)} held nets released: {' '.join(sorted(add))}")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Give the tapped frozen nets that only gained pins their frozen wiring back.

A tapped frozen net whose frozen pins are all still on it and that gained
pins from the patch can keep its frozen wire line for line and gain only a
branch to each new pin (eco/scripts/eco_route_held.tcl, ECO_TAPPED_KEEP).
This script writes a copy of the routed DEF in which each such net's routing
is the frozen design's, taken from the frozen final DEF, adds any via that
that routing uses and the routed DEF does not define, and lists those nets.
The other tapped nets (a frozen pin gone, or no new pin) keep their routing
here and are routed again in guides from their frozen wire.

It fails when a file or section can't be read, when a tapped net is missing
from either DEF, or when a frozen routing names a via that neither DEF
defines.
"""
import argparse
import re
import sys

from eco_splice import connections, entries, rewrite, sections, via_definitions


def pins(text):
    """An entry's connections as a set of (instance, pin) pairs."""
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections(text)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF")
    parser.add_argument("--frozen-def", required=True)
    parser.add_argument("--frozen", required=True, help="eco/scripts/eco_tapped_frozen.tcl's list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--keep", required=True, help="the list of nets whose frozen routing is put back")
    args = parser.parse_args()

    tapped = []
    for line in open(args.frozen):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] not in ("pin", "wire", "via"):
            raise SystemExit(f"eco_tapped_keep: unparsed line of {args.frozen}: {line.strip()}")
        if fields[0] == "wire" and fields[1] not in tapped:
            tapped.append(fields[1])
    if not tapped:
        raise SystemExit(f"eco_tapped_keep: no tapped net with a wire in {args.frozen}")

    routed = open(args.def_path).read().split("\n")
    frozen = open(args.frozen_def).read().split("\n")
    routed_at = sections(routed)
    frozen_at = sections(frozen)
    for name in ("NETS_start", "NETS_end"):
        for design, found in (("routed", routed_at), ("frozen", frozen_at)):
            if name not in found:
                raise SystemExit(f"eco_tapped_keep: the {design} DEF has no {name.split('_')[0]} section")
    routed_nets = {name: (first, last) for name, first, last in
                   entries(routed, routed_at["NETS_start"], routed_at["NETS_end"])}
    frozen_nets = {name: (first, last) for name, first, last in
                   entries(frozen, frozen_at["NETS_start"], frozen_at["NETS_end"])}

    replace = {}
    keep = []
    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    for name in tapped:
        if name not in routed_nets and escaped(name) in routed_nets:
            name = escaped(name)
        if name not in routed_nets or name not in frozen_nets:
            raise SystemExit(f"eco_tapped_keep: tapped net {name} is not in both DEFs")
        now = "\n".join(routed[slice(*routed_nets[name])])
        old = "\n".join(frozen[slice(*frozen_nets[name])])
        if not pins(old) <= pins(now) or pins(now) == pins(old):
            continue
        if "+ ROUTED" not in old:
            raise SystemExit(f"eco_tapped_keep: frozen net {name} has no routing")
        head = now.split("+ ROUTED", 1)[0].rstrip().rstrip(";").rstrip()
        wiring = "+ ROUTED" + old.split("+ ROUTED", 1)[1]
        replace[routed_nets[name][0]] = (routed_nets[name][1], [head, "  " + wiring.strip()])
        keep.append(name)

    frozen_vias = via_definitions(frozen, frozen_at)
    used = {word for _, lines in replace.values() for word in " ".join(lines).split() if word in frozen_vias}
    out, added = rewrite(routed, routed_at, replace, used, frozen_vias, "eco_tapped_keep")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    with open(args.keep, "w") as handle:
        for name in keep:
            handle.write(name + "\n")
    print(f"eco_tapped_keep: {len(keep)} of {len(tapped)} tapped nets get their frozen routing back; "
          f"{len(added)} vias added")


if __name__ == "__main__":
    sys.exit(main())

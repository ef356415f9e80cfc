#!/usr/bin/env python3
"""Join each kept tapped net's branches to its frozen wiring.

eco/scripts/eco_route_held.tcl (ECO_TAPPED_KEEP) holds a kept tapped net's
frozen wire and routes the patch's new pins of it as a branch net of their
own, which ends on a pin drawn on the frozen wire. This script appends each
branch net's routing, from the scratch design's DEF, to the kept net's entry
in the spliced DEF, whose routing is the frozen one (eco/scripts/eco_tapped_keep.py),
and adds any via that the branches use and the spliced DEF does not define.

It fails when a section can't be read, when a kept net or a branch net is
missing, when a branch has no routing, or when a branch's pins are not pins
of its kept net.
"""
import argparse
import re
import sys

from eco_splice import connections, entries, rewrite, sections, via_definitions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="the spliced DEF")
    parser.add_argument("--routed", required=True, help="the scratch design's DEF")
    parser.add_argument("--branches", required=True, help="lines 'KEPT_NET BRANCH_NET'")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pairs = []
    for line in open(args.branches):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            raise SystemExit(f"eco_tapped_merge: unparsed line of {args.branches}: {line.strip()}")
        pairs.append(fields)

    spliced = open(args.def_path).read().split("\n")
    routed = open(args.routed).read().split("\n")
    spliced_at = sections(spliced)
    routed_at = sections(routed)
    for name in ("NETS_start", "NETS_end"):
        for design, found in (("spliced", spliced_at), ("routed", routed_at)):
            if name not in found:
                raise SystemExit(f"eco_tapped_merge: the {design} DEF has no {name.split('_')[0]} section")
    spliced_nets = {name: (first, last) for name, first, last in
                    entries(spliced, spliced_at["NETS_start"], spliced_at["NETS_end"])}
    routed_nets = {name: (first, last) for name, first, last in
                   entries(routed, routed_at["NETS_start"], routed_at["NETS_end"])}

    replace = {}
    branch_lines = []
    for kept, branch in pairs:
        if kept not in spliced_nets:
            raise SystemExit(f"eco_tapped_merge: kept net {kept} is not in the spliced DEF")
        if branch not in routed_nets:
            raise SystemExit(f"eco_tapped_merge: branch net {branch} is not in the scratch design")
        text = "\n".join(spliced[slice(*spliced_nets[kept])])
        branch_text = "\n".join(routed[slice(*routed_nets[branch])])
        own = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections(text)))
        theirs = {pin for pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections(branch_text)) if pin[0] != "PIN"}
        if not theirs or not theirs <= own:
            raise SystemExit(f"eco_tapped_merge: the pins of branch {branch} are not new pins of {kept}")
        if "+ ROUTED" not in branch_text or "+ ROUTED" not in text:
            raise SystemExit(f"eco_tapped_merge: {kept} or its branch {branch} has no routing")
        wiring = branch_text.split("+ ROUTED", 1)[1].rsplit(";", 1)[0].strip()
        body = text.rstrip()
        if not body.endswith(";"):
            raise SystemExit(f"eco_tapped_merge: net {kept} does not end its entry with ;")
        lines = (body[:-1].rstrip() + "\n      NEW " + wiring + " ;").split("\n")
        replace[spliced_nets[kept][0]] = (spliced_nets[kept][1], lines)
        branch_lines.extend(lines)

    routed_vias = via_definitions(routed, routed_at)
    used = {word for line in branch_lines for word in line.split() if word in routed_vias}
    out, added = rewrite(spliced, spliced_at, replace, used, routed_vias, "eco_tapped_merge")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"eco_tapped_merge: {len(pairs)} branches joined to their kept nets; {len(added)} vias added")


if __name__ == "__main__":
    sys.exit(main())

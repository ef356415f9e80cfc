#!/usr/bin/env python3
"""Splice the ECO's new wiring into the edited DEF.

The scratch design of eco/scripts/eco_route_held.tcl holds every untouched
net as special wires and routes only the touched nets. This script copies
the touched nets' entries from that design's NETS section into the edited
DEF, in place of their unrouted entries, and adds any via that the new
wiring uses and the edited DEF does not define. Every other line of the
edited DEF is kept as it is.

It fails when a touched net is missing from either design, when a net's
connections differ between them, or when a wire names a via that neither
the edited DEF nor the scratch design defines.
"""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def sections(lines):
    """Index of the first and last line of the VIAS and NETS sections."""
    found = {}
    for number, line in enumerate(lines):
        for name in ("VIAS", "SPECIALNETS", "NETS"):
            if re.match(rf"^{name} \d+ ;", line):
                found[name + "_start"] = number
            elif line.startswith(f"END {name}"):
                found[name + "_end"] = number
    return found


def entries(lines, start, end):
    """Entries of a section as (name, first line, line after the last)."""
    result = []
    number = start + 1
    while number < end:
        match = ENTRY.match(lines[number])
        if not match:
            raise SystemExit(f"eco_splice: line {number + 1} starts no entry: {lines[number].strip()[:80]}")
        first = number
        while not lines[number].rstrip().endswith(";"):
            number += 1
            if number >= end:
                raise SystemExit(f"eco_splice: entry {match.group(1)} has no end")
        number += 1
        result.append((match.group(1), first, number))
    return result


def connections(text):
    """An entry's name and connections: its text ahead of the first option."""
    return " ".join(text.split("+", 1)[0].split())


def via_definitions(lines, found):
    """The VIAS section's entries by name, each as its lines."""
    if "VIAS_start" not in found:
        return {}
    return {name: lines[first:last] for name, first, last in entries(lines, found["VIAS_start"], found["VIAS_end"])}


def rewrite(lines, found, replace, vias, source_vias, tool):
    """The DEF's lines with entries replaced and the named vias' definitions added.

    replace maps an entry's first line to (the line after its last, new lines);
    vias are the names of the vias that the new lines use, and those that the
    DEF does not define are copied from source_vias.
    """
    added = sorted(set(vias) - set(via_definitions(lines, found)))
    if added and "VIAS_start" not in found:
        raise SystemExit(f"{tool}: new vias but the DEF has no VIAS section")
    out = []
    number = 0
    while number < len(lines):
        if number in replace:
            last, new = replace[number]
            out.extend(new)
            number = last
            continue
        line = lines[number]
        if added and number == found["VIAS_start"]:
            out.append(f"VIAS {int(line.split()[1]) + len(added)} ;")
        elif added and number == found["VIAS_end"]:
            for name in added:
                out.extend(source_vias[name])
            out.append(line)
        else:
            out.append(line)
        number += 1
    return out, added


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True, action="append",
                        help="a list of nets to splice; may be given more than once")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.edited) as handle:
        edited = handle.read().split("\n")
    with open(args.routed) as handle:
        routed = handle.read().split("\n")
    touched = []
    for path in args.touched:
        with open(path) as handle:
            touched.extend(line.strip() for line in handle if line.strip())
    touched = list(dict.fromkeys(touched))

    edited_at = sections(edited)
    routed_at = sections(routed)
    for name in ("NETS_start", "NETS_end"):
        for design, found in (("edited", edited_at), ("routed", routed_at)):
            if name not in found:
                raise SystemExit(f"eco_splice: the {design} DEF has no {name.split('_')[0]} section")

    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    edited_nets = {name: (first, last) for name, first, last in
                   entries(edited, edited_at["NETS_start"], edited_at["NETS_end"])}
    routed_nets = {name: (first, last) for name, first, last in
                   entries(routed, routed_at["NETS_start"], routed_at["NETS_end"])}

    # supply nets stand in SPECIALNETS and keep their wiring
    replace = {}
    special = []
    for name in touched:
        key = name if name in edited_nets else escaped(name)
        if key not in edited_nets:
            special.append(name)
            continue
        if key not in routed_nets:
            raise SystemExit(f"eco_splice: touched net {name} is not routed in the scratch design")
        old = "\n".join(edited[slice(*edited_nets[key])])
        new = "\n".join(routed[slice(*routed_nets[key])])
        if connections(old) != connections(new):
            raise SystemExit(f"eco_splice: net {name} has other connections in the scratch design")
        replace[edited_nets[key][0]] = (edited_nets[key][1], routed[slice(*routed_nets[key])])
    supplies = set()
    if "SPECIALNETS_start" in edited_at:
        supplies = {name for name, _, _ in
                    entries(edited, edited_at["SPECIALNETS_start"], edited_at["SPECIALNETS_end"])}
    for name in special:
        if name not in supplies:
            raise SystemExit(f"eco_splice: touched net {name} is in neither NETS nor SPECIALNETS")

    # vias of the new wiring
    routed_vias = via_definitions(routed, routed_at)
    used = {word for _, lines in replace.values() for line in lines for word in line.split() if word in routed_vias}
    out, added_vias = rewrite(edited, edited_at, replace, used, routed_vias, "eco_splice")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))

    wired = sum(1 for _, lines in replace.values() if any("ROUTED" in line for line in lines))
    with open(args.report, "w") as handle:
        handle.write("ECO splice (generated by eco/scripts/eco_splice.py)\n")
        handle.write(f"nets listed (touched and released): {len(touched)}\n")
        handle.write(f"signal nets spliced: {len(replace)}, with wiring: {wired}\n")
        handle.write(f"supply nets kept: {len(special)} ({' '.join(special)})\n")
        handle.write(f"vias added: {len(added_vias)} {' '.join(added_vias)}\n")
        handle.write(f"lines: edited {len(edited)}, spliced {len(out)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    sys.exit(main())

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
    defined = set()
    if "VIAS_start" in edited_at:
        defined = {name for name, _, _ in entries(edited, edited_at["VIAS_start"], edited_at["VIAS_end"])}
    routed_vias = {}
    if "VIAS_start" in routed_at:
        routed_vias = {name: routed[first:last] for name, first, last in
                       entries(routed, routed_at["VIAS_start"], routed_at["VIAS_end"])}
    used = set()
    for _, lines in replace.values():
        for line in lines:
            for word in line.split():
                if word in routed_vias:
                    used.add(word)
    added_vias = sorted(used - defined)

    out = []
    number = 0
    while number < len(edited):
        if number in replace:
            last, lines = replace[number]
            out.extend(lines)
            number = last
            continue
        line = edited[number]
        if added_vias and "VIAS_start" in edited_at and number == edited_at["VIAS_start"]:
            count = int(line.split()[1]) + len(added_vias)
            out.append(f"VIAS {count} ;")
        elif added_vias and "VIAS_start" in edited_at and number == edited_at["VIAS_end"]:
            for name in added_vias:
                out.extend(routed_vias[name])
            out.append(line)
        else:
            out.append(line)
        number += 1
    if added_vias and "VIAS_start" not in edited_at:
        raise SystemExit("eco_splice: new vias but the edited DEF has no VIAS section")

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

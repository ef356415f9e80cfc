#!/usr/bin/env python3
import argparse
import re
import sys

REGISTER = re.compile(r"^  ((?:DFF|SDF|ICG|DHL|DLL|ASYNC)\w*) (\\\S+|\w+)\s+\($")
UNNAMED = re.compile(r"^_[0-9]+_$")


def canonical(name):
    return name.strip().lstrip("\\").replace("\\", "")


def key(name):
    return canonical(name).split("$", 1)[0]


def netlist_registers(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            match = REGISTER.match(line)
            if match:
                names.add(canonical(match.group(2)))
    return names


def listed_names(path):
    with open(path) as handle:
        return {canonical(line) for line in handle if line.strip() and not line.startswith("#")}


def read_names(path):
    names = netlist_registers(path) if path.endswith(".v") else listed_names(path)
    if not names:
        sys.exit(f"eco-registers: no register read from {path}")
    return names


def main():
    parser = argparse.ArgumentParser(description="registers of the ECO netlist that the frozen design lacks")
    parser.add_argument("--frozen", required=True, help="frozen synthesis netlist (.v) or a list of register names")
    parser.add_argument("--eco", required=True, help="ECO synthesis netlist")
    parser.add_argument("--needed", required=True, help="list of the registers that the ECO adds")
    args = parser.parse_args()

    try:
        frozen = read_names(args.frozen)
        eco = read_names(args.eco)
        needed = {key(name) for name in listed_names(args.needed)}
    except OSError as error:
        sys.exit(f"eco-registers: {error}")
    print(f"eco-registers: {len(frozen)} registers in {args.frozen}, {len(eco)} in {args.eco}")

    # Unnamed registers are paired in order, as the layout stage pairs them.
    new = sorted(eco - frozen)
    unnamed_new = [name for name in new if UNNAMED.match(name)]
    unnamed_gone = sorted(name for name in frozen - eco if UNNAMED.match(name))
    failed = False
    if len(unnamed_new) == len(unnamed_gone):
        for name, frozen_name in zip(unnamed_new, unnamed_gone):
            print(f"eco-registers: unnamed register {name} taken as {frozen_name}")
        new = [name for name in new if name not in unnamed_new]
    elif unnamed_new:
        print(f"eco-registers: unnamed registers {' '.join(unnamed_new)} cannot be paired with {' '.join(unnamed_gone)}")
        failed = True

    unneeded = [name for name in new if key(name) not in needed]
    for name in new:
        if name in unneeded:
            print(f"eco-registers: new register {name} is not in {args.needed}")
        else:
            print(f"eco-registers: new register {name}")
    missing = sorted(needed - {key(name) for name in new})
    for name in missing:
        print(f"eco-registers: {name} of {args.needed} is not a new register of the ECO netlist")

    if unneeded:
        print(f"eco-registers: {len(unneeded)} new registers are not needed")
    if unneeded or missing or failed:
        sys.exit(1)


if __name__ == "__main__":
    main()

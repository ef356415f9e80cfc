#!/usr/bin/env python3
"""Close the corner-spacing markers of the ECO's routing by patches on rerouted nets.

The detailed router does not check corner spacing against the held special
wires of the ECO's scratch design, and the release loop of eco/eco.mk moves
the misses outward run by run without ending them (runs/eco.rst, Routing).
Each such marker is two line ends on neighbouring tracks whose ends are
staggered by less than the rule's spacing along the track (on M3: 18 nm
apart across the tracks, 0 to 14 nm along them, against 20 nm). Where one
of the two shapes belongs to a net that the ECO routed again, this script
lengthens that shape's end along the track past the other's end, so that the
two run side by side at the tracks' own spacing and no longer meet corner to
corner. The lengthening is a patch (a RECT in the net's routing) of the
shape's own width.

A lengthened end must keep its end-of-line clearances: no other net's shape
may lie on the patch, or ahead of the new end within the layer's end-to-end
spacing (or its end-of-line keep-out, where that reaches farther) and
within the keep-out's side extension across the track (LEF58_SPACING
ENDTOEND and LEF58_EOLKEEPOUT of the technology LEF). A patch that would
break them is not made; the held net's end is then lengthened instead,
with the same test, and the report says so. Where neither is clear, the
marker is left with the net in the way.

Input: the spliced DEF, the router's checker report on it
(eco/scripts/eco_check_route.tcl), the lists of rerouted nets and the
technology LEF (layer widths and directions, and the fixed vias). Output: the
DEF with the patches, and a report of each marker: patched, or left with its
reason. It fails when a file or a section can't be read, or when a routed
statement of a net that it patches has a form that it does not know.
"""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
MARKER = re.compile(
    r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def read_lef(path, dbu):
    """Routing layers' widths and directions, and the fixed vias' shapes."""
    layers = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    for raw in open(path):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
            layers.setdefault(layer, {})
            continue
        if words[0] == "END" and layer is not None and len(words) == 2 and words[1] == layer:
            layer = None
            continue
        if layer is not None and via is None:
            if words[0] == "DIRECTION":
                layers[layer]["direction"] = words[1]
            elif words[0] == "WIDTH" and len(words) == 3 and "width" not in layers[layer]:
                layers[layer]["width"] = round(float(words[1]) * dbu)
            continue
        if words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
            continue
        if via is not None:
            if words[0] == "END":
                via = None
                via_layer = None
            elif words[0] == "LAYER":
                via_layer = words[1]
            elif words[0] == "RECT":
                x1, y1, x2, y2 = (round(float(v) * dbu) for v in words[1:5])
                vias[via].append((via_layer, x1, y1, x2, y2))
    routing = {name: info for name, info in layers.items() if "direction" in info and "width" in info}
    if not routing:
        raise SystemExit(f"eco_corner_fix: no routing layer with a width and a direction in {path}")
    return routing, vias


def read_eol(path, dbu):
    """Each routing layer's end-of-line clearance: (ahead of the end, beside the line)."""
    text = open(path).read()
    clearances = {}
    for name, body in re.findall(r"^\s*LAYER (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
        if not re.search(r"TYPE ROUTING", body):
            continue
        ahead = 0
        side = 0
        end_to_end = re.search(r"ENDTOEND ([\d.]+)", body)
        if end_to_end:
            ahead = round(float(end_to_end.group(1)) * dbu)
        keepout = re.search(r"EOLKEEPOUT [\d.]+ EXTENSION ([\d.]+) ([\d.]+) ([\d.]+)", body)
        if keepout:
            side = round(float(keepout.group(2)) * dbu + 0.4999)
            ahead = max(ahead, round(float(keepout.group(3)) * dbu))
        if ahead:
            clearances[name] = (ahead, side)
    if not clearances:
        raise SystemExit(f"eco_corner_fix: no end-of-line rule read from {path}")
    return clearances


class ShapeIndex:
    """Every net's regular wiring on some layers, in buckets of a micron."""

    def __init__(self, lines, entry, layers, vias, wanted, bucket, rules):
        self.bucket = bucket
        self.table = {}
        self.unread = []
        for name, (first, after) in entry.items():
            text = "\n".join(lines[first:after])
            try:
                shapes = net_shapes(text, layers, vias)
            except SystemExit as error:
                self.unread.append(f"{name}: {error}")
                continue
            # a net of a non-default rule is kept at its own wider spacing: its shapes
            # grow by the excess over the layer's spacing, taken as the layer's width
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
            if rule and rule.group(1) not in rules:
                self.unread.append(f"{name}: non-default rule {rule.group(1)} not in the DEF")
                continue
            for layer, x1, y1, x2, y2 in shapes:
                if layer in wanted:
                    grow = 0
                    if rule:
                        grow = max(0, rules[rule.group(1)].get(layer, 0) - layers[layer]["width"])
                    self.add(layer, (x1 - grow, y1 - grow, x2 + grow, y2 + grow, name))

    def keys(self, x1, y1, x2, y2):
        for i in range(x1 // self.bucket, x2 // self.bucket + 1):
            for j in range(y1 // self.bucket, y2 // self.bucket + 1):
                yield i, j

    def add(self, layer, shape):
        for key in self.keys(*shape[:4]):
            self.table.setdefault((layer, key), []).append(shape)

    def other(self, layer, net, x1, y1, x2, y2):
        """A net other than net with a shape overlapping the box, or None."""
        for key in self.keys(x1, y1, x2, y2):
            for sx1, sy1, sx2, sy2, name in self.table.get((layer, key), ()):
                if name != net and sx1 < x2 and sx2 > x1 and sy1 < y2 and sy2 > y1:
                    return name
        return None


def def_vias(lines, start, end):
    """Vias of the DEF's VIAS section, each as its list of layer rectangles."""
    vias = {}
    text = " ".join(line.strip() for line in lines[start + 1:end])
    for entry in text.split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, int(x1), int(y1), int(x2), int(y2)))
        if "+ VIARULE" in entry:
            shapes = None  # a generated via given by its rule: not read here
        vias[name] = shapes
    return vias


def net_shapes(text, layers, vias):
    """Rectangles of a net's regular wiring, by layer."""
    shapes = []
    if "+ ROUTED" not in text:
        return shapes
    routing = text.split("+ ROUTED", 1)[1]
    routing = routing.rsplit(";", 1)[0]
    for statement in re.split(r"\bNEW\b", routing):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        layer = words[0]
        rest = words[1] if len(words) > 1 else ""
        # a segment at the layer's default width within a non-default net
        rest = re.sub(r"^(TAPER|TAPERRULE \S+)\s+", "", rest)
        if layer not in layers:
            raise SystemExit(f"eco_corner_fix: unknown layer in routing: {statement[:80]}")
        width = layers[layer]["width"]
        points = []
        last = [None, None]
        position = 0
        for match in POINT.finditer(rest):
            between = rest[position:match.start()].strip()
            if between:
                raise SystemExit(f"eco_corner_fix: routing form not known: {statement[:120]}")
            position = match.end()
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            ext = width // 2 if match.group(3) is None else int(match.group(3))
            points.append((x, y, ext))
            last = [x, y]
            if rest[position:].lstrip().startswith("RECT") or not POINT.match(rest[position:].lstrip()):
                break
        tail = rest[position:].strip()
        if tail.startswith("RECT"):
            rect = re.match(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", tail)
            if not rect or len(points) != 1:
                raise SystemExit(f"eco_corner_fix: patch form not known: {statement[:120]}")
            x, y, _ = points[0]
            dx1, dy1, dx2, dy2 = (int(v) for v in rect.groups())
            shapes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            continue
        via_name = tail.split()[0] if tail else None
        if via_name is not None and not POINT.match(tail):
            shape = vias.get(via_name)
            if shape is None:
                raise SystemExit(f"eco_corner_fix: via {via_name} is not defined in a form read here")
            x, y, _ = points[-1]
            for via_layer, x1, y1, x2, y2 in shape:
                shapes.append((via_layer, x + x1, y + y1, x + x2, y + y2))
        elif tail:
            raise SystemExit(f"eco_corner_fix: routing form not known: {statement[:120]}")
        half = width // 2
        for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
            if xa == xb:
                low, high = sorted(((ya, ea), (yb, eb)))
                shapes.append((layer, xa - half, low[0] - low[1], xa + half, high[0] + high[1]))
            elif ya == yb:
                low, high = sorted(((xa, ea), (xb, eb)))
                shapes.append((layer, low[0] - low[1], ya - half, high[0] + high[1], ya + half))
            else:
                raise SystemExit(f"eco_corner_fix: a diagonal wire: {statement[:120]}")
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True, help="the router's checker report on that DEF")
    parser.add_argument("--routed", required=True, action="append", help="a list of rerouted nets")
    parser.add_argument("--lef", required=True, help="the technology LEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--overlap", type=int, default=10,
                        help="how far a lengthened end passes the other end, in DEF units")
    args = parser.parse_args()

    lines = open(args.def_path).read().split("\n")
    units = next((re.match(r"UNITS DISTANCE MICRONS (\d+)", line) for line in lines
                  if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        raise SystemExit("eco_corner_fix: the DEF gives no units")
    dbu = int(units.group(1))
    layers, lef_vias = read_lef(args.lef, dbu)
    starts = {}
    for number, line in enumerate(lines):
        for name in ("VIAS", "NETS"):
            if re.match(rf"^{name} \d+ ;", line):
                starts[name] = number
            elif line.startswith(f"END {name}"):
                starts["END " + name] = number
    for key in ("VIAS", "END VIAS", "NETS", "END NETS"):
        if key not in starts:
            raise SystemExit(f"eco_corner_fix: the DEF has no {key} line")
    vias = dict(lef_vias)
    vias.update(def_vias(lines, starts["VIAS"], starts["END VIAS"]))

    routed = []
    for path in args.routed:
        for line in open(path):
            name = line.strip().replace("\\", "")
            if name and name not in routed:
                routed.append(name)
    order = {name: index for index, name in enumerate(routed)}

    # each net's entry: first line and the line after the last
    entry = {}
    number = starts["NETS"] + 1
    end = starts["END NETS"]
    while number < end:
        match = re.match(r"^\s*- (\S+)", lines[number])
        if not match:
            raise SystemExit(f"eco_corner_fix: line {number + 1} starts no net")
        first = number
        while not lines[number].rstrip().endswith(";"):
            number += 1
        number += 1
        entry[match.group(1).replace("\\", "")] = (first, number)

    markers = MARKER.findall(open(args.report).read())
    if not markers and "violation type:" in open(args.report).read():
        raise SystemExit("eco_corner_fix: the report's markers could not be read")
    clearances = read_eol(args.lef, dbu)
    wanted = {m[6] for m in markers if m[0] == "Corner Spacing"}
    rules = {}
    in_rules = False
    current = None
    for line in lines[:starts["NETS"]]:
        if line.startswith("NONDEFAULTRULES"):
            in_rules = True
        elif line.startswith("END NONDEFAULTRULES"):
            break
        elif in_rules:
            named = re.match(r"^\s*- (\S+)", line)
            spacing = re.match(r"^\s*\+ LAYER (\S+) WIDTH \d+ SPACING (\d+)", line)
            if named:
                current = rules.setdefault(named.group(1), {})
            elif spacing and current is not None:
                current[spacing.group(1)] = int(spacing.group(2))
    index = ShapeIndex(lines, entry, layers, vias, wanted, dbu, rules)
    if index.unread:
        raise SystemExit(f"eco_corner_fix: the wiring of {len(index.unread)} nets could not be read, "
                         f"so the patches' clearances can't be judged; first: {index.unread[0]}")
    cache = {}
    patches = {}
    log = []
    patched = 0
    held_patched = 0
    for kind, sources, bx1, by1, bx2, by2, layer in markers:
        if kind != "Corner Spacing":
            continue
        box = tuple(round(float(v) * dbu) for v in (bx1, by1, bx2, by2))
        nets = [name.replace("\\", "") for name in re.findall(r"net:(\S+)", sources)]
        label = f"{layer} ({bx1}, {by1}) - ({bx2}, {by2}) {' '.join(nets)}"
        candidates = sorted((n for n in nets if n in order), key=lambda n: order[n])
        if not candidates:
            log.append(f"left: {label}: no rerouted net")
            continue
        # the held net's end, where the rerouted one can't be lengthened clear
        candidates += [n for n in nets if n not in order and n not in ("VDD", "VSS")]
        blocked = []
        if layer not in layers:
            log.append(f"left: {label}: not a routing layer")
            continue
        x1, y1, x2, y2 = box
        corners = {(x1, y1), (x1, y2), (x2, y1), (x2, y2)}
        done = False
        for net in candidates:
            if net not in entry:
                raise SystemExit(f"eco_corner_fix: rerouted net {net} is not in the DEF")
            if net not in cache:
                first, after = entry[net]
                cache[net] = net_shapes("\n".join(lines[first:after]), layers, vias)
            for shape_layer, sx1, sy1, sx2, sy2 in cache[net]:
                if shape_layer != layer:
                    continue
                own = {(sx1, sy1), (sx1, sy2), (sx2, sy1), (sx2, sy2)} & corners
                if len(own) != 1:
                    continue
                cx, cy = own.pop()
                # the other shape's corner is the opposite one of the box
                ox = x1 + x2 - cx
                oy = y1 + y2 - cy
                gap_x = abs(ox - cx)
                gap_y = abs(oy - cy)
                vertical = layers[layer]["direction"] == "VERTICAL"
                # lengthen along the track, where the ends are staggered
                if vertical:
                    if cy == sy2:
                        rect = (sx1, sy2 - 1, sx2, oy + args.overlap)
                    elif cy == sy1:
                        rect = (sx1, oy - args.overlap, sx2, sy1 + 1)
                    else:
                        continue
                else:
                    if cx == sx2:
                        rect = (sx2 - 1, sy1, ox + args.overlap, sy2)
                    elif cx == sx1:
                        rect = (ox - args.overlap, sy1, sx1 + 1, sy2)
                    else:
                        continue
                if rect[0] >= rect[2] or rect[1] >= rect[3]:
                    continue
                # the patch and the clearance ahead of its new end, with the side extension
                ahead, side = clearances.get(layer, (0, 0))
                if vertical:
                    zone = (rect[0] - side, rect[1] - (ahead if rect[1] < sy1 else 0),
                            rect[2] + side, rect[3] + (ahead if rect[3] > sy2 else 0))
                else:
                    zone = (rect[0] - (ahead if rect[0] < sx1 else 0), rect[1] - side,
                            rect[2] + (ahead if rect[2] > sx2 else 0), rect[3] + side)
                in_way = index.other(layer, net, *zone)
                if in_way is not None:
                    blocked.append(f"{net} meets {in_way}")
                    continue
                patches.setdefault(net, []).append((layer, rect))
                index.add(layer, (*rect, net))
                kind_of = "rerouted" if net in order else "held"
                log.append(f"patched: {label}: {kind_of} net {net} on {layer} lengthened to "
                           f"({rect[0]}, {rect[1]}) - ({rect[2]}, {rect[3]}), across-track gap {gap_x if vertical else gap_y}, "
                           f"along-track stagger {gap_y if vertical else gap_x}")
                patched += 1
                if net not in order:
                    held_patched += 1
                done = True
                break
            if done:
                break
        if not done:
            if blocked:
                log.append(f"left: {label}: no lengthening keeps its end-of-line clearance ({'; '.join(blocked)})")
            else:
                log.append(f"left: {label}: no shape of either net has its corner at the marker")

    for net, rects in patches.items():
        first, after = entry[net]
        last = after - 1
        text = lines[last].rstrip()
        if not text.endswith(";"):
            raise SystemExit(f"eco_corner_fix: net {net} does not end its entry with ;")
        body = text[:-1].rstrip()
        added = []
        for layer, (rx1, ry1, rx2, ry2) in rects:
            added.append(f"      NEW {layer} ( {rx1} {ry1} ) RECT ( 0 0 {rx2 - rx1} {ry2 - ry1} )")
        lines[last] = body + "\n" + "\n".join(added) + " ;"

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    corner = sum(1 for m in markers if m[0] == "Corner Spacing")
    with open(args.log, "w") as handle:
        handle.write(f"# eco/scripts/eco_corner_fix.py: {corner} corner-spacing markers, {patched} patched "
                     f"({held_patched} on the held net), {corner - patched} left, on {len(patches)} nets\n")
        handle.write("\n".join(log) + "\n")
    print(f"eco_corner_fix: {corner} corner-spacing markers, {patched} patched ({held_patched} on the held net) on {len(patches)} nets, {corner - patched} left")


if __name__ == "__main__":
    sys.exit(main())

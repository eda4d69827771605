#!/usr/bin/env python3
"""Blockages in front of the held line ends near the respin's touched nets.

    end_guard.py CONNECTED_DEF NETS HELD_DEF TECH_LEF [MARGIN_UM]

The respin's router sees every untouched net as special wiring
(scripts/def_wiring.py hold) and keeps only the minimum spacing from it. It
does not judge the end-to-end rule between one of its own line ends and a
held one on the same track, which the router's checker and the sign-off do
(run 043: three EOL keep-outs and one end-of-line spacing on M3 between a
net of change (a) and a held neighbour, 18 nm apart where the rule asks for
31). Each held line end on a routing layer with an end-of-line rule, near a
touched net, gets a blockage of its own width in front of it, as long as the
rule's end-to-end spacing less the minimum spacing; the router's minimum
spacing to the blockage then makes up the end-to-end spacing.

A held shape's end is a line end where the shape is narrower across the
layer's direction than the rule's end-of-line width, and no other shape of
the same net on that layer goes on past it. A touched net's area is the box
of the origins of the instances on it, grown by MARGIN_UM (3 um unless
given); a held line end inside some area is guarded. The blockages are
added to HELD_DEF in place, and the last line printed gives their count.
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_wiring  # noqa: E402

EOL_RULE = re.compile(r"SPACING\s+([\d.]+)\s+ENDOFLINE\s+([\d.]+)\s+WITHIN\s+[\d.]+\s+ENDTOEND\s+([\d.]+)")
BIN = 5000  # DEF units of a bin of the area index


def layer_rules(lef_path, scale):
    """layer -> (direction, end-of-line width, guard length) in DEF units."""
    rules = {}
    layer, body = None, []
    for line in open(lef_path):
        words = line.split("#")[0].split()
        if layer is None and len(words) == 2 and words[0] == "LAYER":
            layer, body = words[1], []
        elif layer and words[:2] == ["END", layer]:
            text = " ".join(body)
            direction = re.search(r"\bDIRECTION\s+(HORIZONTAL|VERTICAL)", text)
            rule = EOL_RULE.search(text)
            if "TYPE ROUTING" in text and direction and rule:
                spacing, width, end_to_end = (round(float(value) * scale) for value in rule.groups())
                if end_to_end > spacing:
                    rules[layer] = (direction.group(1), width, end_to_end - spacing)
            layer = None
        elif layer:
            body.append(line.split("#")[0])
    if not rules:
        raise def_wiring.DefError(f"no routing layer with an end-to-end rule in {lef_path}")
    return rules


def component_places(text):
    head, tail = def_wiring.section(text, "COMPONENTS")
    places = {}
    for match in re.finditer(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                             text[head.end():tail.start()], re.M):
        places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return places


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    connected_path, nets_path, held_path, tech_lef = sys.argv[1:5]
    text = open(connected_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise def_wiring.DefError(f"no UNITS in {connected_path}")
    scale = int(units.group(1))
    margin = round(float(sys.argv[5] if len(sys.argv) == 6 else 3.0) * scale)
    rules = layer_rules(tech_lef, scale)
    touched = set(line.strip() for line in open(nets_path) if line.strip())

    # TOUCHED AREAS
    places = component_places(text)
    head, tail = def_wiring.section(text, "NETS")
    nets = def_wiring.entries(text[head.end():tail.start()])
    areas = []
    for name, entry in nets:
        if name not in touched:
            continue
        points = [places[instance] for instance in re.findall(r"\( (\S+) \S+ \)", entry.split("+")[0])
                  if instance != "PIN" and instance in places]
        if not points:
            raise def_wiring.DefError(f"touched net {name} has no placed instance")
        xs, ys = zip(*points)
        areas.append((min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin))
    if len(areas) != len(touched):
        raise def_wiring.DefError(f"{len(touched)} touched nets, {len(areas)} found in {connected_path}")
    index = {}
    for number, (x1, y1, x2, y2) in enumerate(areas):
        for bx in range(x1 // BIN, x2 // BIN + 1):
            for by in range(y1 // BIN, y2 // BIN + 1):
                index.setdefault((bx, by), []).append(number)

    def near(point):
        return any(inside(point, areas[number]) for number in index.get((point[0] // BIN, point[1] // BIN), ()))

    # HELD LINE ENDS
    widths = def_wiring.layer_widths(text, [tech_lef])
    nondefault = def_wiring.nondefault_rules(text)
    vias = def_wiring.via_shapes(text, [tech_lef])
    blockages = set()
    for name, entry in nets:
        if name in touched or "ROUTED" not in entry:
            continue
        net, _, attributes, paths = def_wiring.parse_net(entry)
        if not any(item[0] == "point" and near(item[1:3]) for _, items in paths for item in items):
            continue
        shapes = def_wiring.net_shapes(net, paths, def_wiring.net_rule(attributes), widths, nondefault, vias)
        for layer, x1, y1, x2, y2 in shapes:
            if layer not in rules:
                continue
            direction, eol_width, length = rules[layer]
            others = [shape[1:] for shape in shapes if shape[0] == layer and shape[1:] != (x1, y1, x2, y2)]
            vertical = direction == "VERTICAL"
            if (x2 - x1 if vertical else y2 - y1) >= eol_width:
                continue
            for end, outward in (((y1 if vertical else x1), -1), ((y2 if vertical else x2), 1)):
                middle = (x1 + x2) // 2 if vertical else (y1 + y2) // 2
                probe = (middle, end + outward) if vertical else (end + outward, middle)
                if any(inside(probe, other) for other in others):
                    continue
                tip = (middle, end) if vertical else (end, middle)
                if not near(tip):
                    continue
                far = end + outward * length
                low, high = min(end, far), max(end, far)
                box = (x1, low, x2, high) if vertical else (low, y1, high, y2)
                blockages.add((layer,) + box)

    held = open(held_path).read()
    lines = [f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;\n"
             for layer, x1, y1, x2, y2 in sorted(blockages)]
    if lines:
        held = def_wiring.with_blockages(held, lines)
    open(held_path, "w").write(held)
    counts = {}
    for blockage in blockages:
        counts[blockage[0]] = counts.get(blockage[0], 0) + 1
    by_layer = ", ".join(f"{layer} {counts[layer]}" for layer in sorted(counts)) or "none"
    print(f"end_guard: {len(areas)} touched nets, {len(blockages)} held line ends guarded ({by_layer})")


if __name__ == "__main__":
    try:
        main()
    except def_wiring.DefError as error:
        sys.exit(f"end_guard: {error}")

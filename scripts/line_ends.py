#!/usr/bin/env python3
"""Lengthen a touched net's line end past a held neighbour's corner.

    line_ends.py ROUTED_DEF NETS TECH_LEF PATCHES REPORT...

The respin's router sees every untouched net as special wiring and does not
judge the corner spacing between its own line ends and theirs; the router's
checker on the result does (flow/respin_drc.tcl, whose reports REPORT are
read here). A corner-spacing marker lies between two line ends on
neighbouring tracks whose ends nearly meet: on a vertical layer the marker
spans the gap between the tracks across and the small offset of the two
ends along them. Lengthening the touched net's end along its track until it
runs beside the held wire for half a wire width turns the two corners into a
side-by-side run at the tracks' spacing, which the corner rule does not
judge.

For each corner-spacing marker between two nets of which one or both are
in NETS, a touched net's shapes on that layer (ROUTED_DEF: segments with
their extensions and the router's patch rectangles) on one of the two
tracks beside the marker must end at its edge, or, where a via's enclosure
makes the end, lie on one track wholly on one side of it (the first touched
net named that does is lengthened; a marker between two touched nets can come from an
earlier patch); the patch, a rectangle the width of the layer that overlaps the end
by 1 nm and reaches half a width past the held corner, is appended to
PATCHES (net layer x1 y1 x2 y2, DEF units), which flow/respin_apply_wires.py
writes into the net (APPLY_PATCHES). A marker that does not fit this shape,
or whose patch is in PATCHES already, is printed and left.

A lengthened end can come too close to the end of another net further on
along the same track: in run 045 a patch took a line end of the ECO's net
from 40 to 27 nm of the next wire's end, where M2 asks for 31 (the
end-of-line spacing's ENDTOEND), and the checker then gave an end-of-line
spacing and keep-out marker. For such a marker between the far end of a
patch in PATCHES and another net, the patch is cut back until the ends are
one nanometre more than ENDTOEND apart, as long as it still runs past the
corner that it was made for (by less than half a width); the cut patch
replaces the old one in PATCHES, and the old one goes into PATCHES.cut, so
that it is not made again. A marker that does not fit is printed and
left.

The script steers the respin and the ECO; the router's checker after it
and the sign-off's routing check judge.
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_wiring  # noqa: E402

MARKER = re.compile(r"violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - "
                    r"\(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)")


def directions(lef_path):
    found = {}
    layer = None
    for line in open(lef_path):
        words = line.split("#")[0].split()
        if len(words) == 2 and words[0] == "LAYER" and layer is None:
            layer = words[1]
        elif layer and words[:1] == ["DIRECTION"]:
            found.setdefault(layer, words[1].rstrip(";"))
        elif layer and len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return found


EOL_KINDS = ("Lef58SpacingEndOfLine", "Lef58EolKeepOut")
END_TO_END = re.compile(r"SPACING\s+[\d.]+\s+ENDOFLINE\s+[\d.]+\s+WITHIN\s+[\d.]+\s+ENDTOEND\s+([\d.]+)")


def end_to_end_rules(lef_path, scale):
    """layer -> the end-of-line rule's ENDTOEND spacing, DEF units"""
    rules = {}
    layer, body = None, []
    for line in open(lef_path):
        words = line.split("#")[0].split()
        if layer is None and len(words) == 2 and words[0] == "LAYER":
            layer, body = words[1], []
        elif layer and words[:2] == ["END", layer]:
            rule = END_TO_END.search(" ".join(body))
            if rule:
                rules[layer] = round(float(rule.group(1)) * scale)
            layer = None
        elif layer:
            body.append(line.split("#")[0])
    return rules


def cut_back(markers, touched, known, widths, direction, end_to_end, scale):
    """Patches cut back from the end-of-line markers at their far ends:
    a dict from the old PATCHES line to the new one, and the markers left."""
    cuts, left, seen = {}, 0, set()
    for kind, sources, box, layer in markers:
        nets = [source[4:] if source[4:] in touched else source[4:].replace("\\[", "[").replace("\\]", "]")
                for source in sources.split() if source.startswith("net:")]
        ours = [net for net in nets if net in touched]
        if not ours:
            continue
        x1, y1, x2, y2 = (round(float(value) * scale) for value in box)
        where = f"{kind} on {layer} at ({box[0]}, {box[1]}) - ({box[2]}, {box[3]}) of {' and '.join(nets)}"
        # the checker gives one gap as several markers (the keep-out's
        # edges, the spacing): one cut serves them all
        along = (y1, y2) if direction.get(layer) == "VERTICAL" else (x1, x2)
        key = (layer, tuple(sorted(nets))) + along
        if key in seen:
            continue
        seen.add(key)
        if len(nets) != 2 or layer not in widths or layer not in direction or layer not in end_to_end:
            print(f"line_ends: left: {where}: not two nets on a layer with an end-to-end rule")
            left += 1
            continue
        half = widths[layer] // 2
        vertical = direction[layer] == "VERTICAL"
        # along: the marker's extent along the track; across: across it
        b1, b2, a1, a2 = (y1, y2, x1, x2) if vertical else (x1, x2, y1, y2)
        found = None
        for line in sorted(known):
            if line in cuts:
                line = cuts[line]
            net, patch_layer, *numbers = line.split()
            if net not in ours or patch_layer != layer:
                continue
            p1, q1, p2, q2 = (int(value) for value in numbers)
            low, high, c1, c2 = (q1, q2, p1, p2) if vertical else (p1, p2, q1, q2)
            if c2 < a1 or c1 > a2:
                continue            # another track
            if abs(high - b1) <= 1:
                new_high = b2 - end_to_end[layer] - 1
                if new_high <= high - half:
                    continue
                low_new, high_new = low, new_high
            elif abs(low - b2) <= 1:
                new_low = b1 + end_to_end[layer] + 1
                if new_low >= low + half:
                    continue
                low_new, high_new = new_low, high
            else:
                continue
            rect = (c1, low_new, c2, high_new) if vertical else (low_new, c1, high_new, c2)
            found = (line, f"{net} {layer} {rect[0]} {rect[1]} {rect[2]} {rect[3]}")
            break
        if found is None:
            print(f"line_ends: left: {where}: no patch of a touched net ends at it, or none that can be cut back")
            left += 1
            continue
        old, new = found
        original = next((key for key, value in cuts.items() if value == old), old)
        cuts[original] = new
        print(f"line_ends: {where}: patch {old} cut back to {new}")
    return cuts, left


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    routed_def, nets_path, tech_lef, patches_path = sys.argv[1:5]
    reports = sys.argv[5:]
    names = [line.strip() for line in open(nets_path) if line.strip()]
    touched = set(names)
    routed = def_wiring.routed_nets(routed_def, names)
    text = open(routed_def).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise def_wiring.DefError(f"no UNITS in {routed_def}")
    scale = int(units.group(1))
    widths = def_wiring.layer_widths(text, [tech_lef])
    direction = directions(tech_lef)
    end_to_end = end_to_end_rules(tech_lef, scale)
    eol_markers = []

    patches, left, untouched = [], 0, 0
    seen = set()
    known = set(line.strip() for line in open(patches_path)) if os.path.exists(patches_path) else set()
    # the patches as first made, before a cut back, so that none is made again
    cut_path = patches_path + ".cut"
    known |= set(line.strip() for line in open(cut_path)) if os.path.exists(cut_path) else set()
    for report in reports:
        body = open(report).read()
        markers = MARKER.findall(body)
        if len(markers) != body.count("violation type:"):
            raise def_wiring.DefError(f"{report}: {body.count('violation type:')} markers, {len(markers)} read")
        for kind, sources, *box, layer in markers:
            if kind in EOL_KINDS:
                eol_markers.append((kind, sources, box, layer))
                continue
            if kind != "Corner Spacing":
                continue
            # the report escapes a bus bit's brackets; a name that the
            # database holds escaped reads the same
            nets = [source[4:] if source[4:] in touched else source[4:].replace("\\[", "[").replace("\\]", "]")
                    for source in sources.split() if source.startswith("net:")]
            ours = [net for net in nets if net in touched]
            if not ours:
                untouched += 1      # between nets that the respin did not route
                continue
            x1, y1, x2, y2 = (round(float(value) * scale) for value in box)
            key = (layer, x1, y1, x2, y2)
            if key in seen:
                continue
            seen.add(key)
            where = f"{kind} on {layer} at ({box[0]}, {box[1]}) - ({box[2]}, {box[3]}) of {' and '.join(nets)}"
            if len(nets) != 2 or layer not in widths or layer not in direction:
                print(f"line_ends: left: {where}: not two nets on a routing layer")
                left += 1
                continue
            width = widths[layer]
            half = width // 2
            vertical = direction[layer] == "VERTICAL"
            # across: the axis between the tracks; along: the tracks' own axis
            a1, a2, b1, b2 = (x1, x2, y1, y2) if vertical else (y1, y2, x1, x2)
            rect = None
            reasons = []
            for net in ours:
                # the extent along the track of the net's shapes on each
                # track beside the marker: segments with their extensions,
                # and the router's patch rectangles
                extent = {}
                for path_layer, items in routed[net][1]:
                    if path_layer != layer:
                        continue
                    last = None
                    for item in items:
                        if item[0] == "point":
                            last = item
                            across, position = (item[1], item[2]) if vertical else (item[2], item[1])
                            ext = half if item[3] is None else item[3]
                            spans = [(across, position - ext, position + ext)]
                        elif item[0] == "rect" and last is not None:
                            _, dx1, dy1, dx2, dy2 = item
                            x, y = last[1], last[2]
                            if vertical:
                                spans = [(x + (dx1 + dx2) // 2, y + dy1, y + dy2)]
                            else:
                                spans = [(y + (dy1 + dy2) // 2, x + dx1, x + dx2)]
                        else:
                            continue
                        for across, low_end, high_end in spans:
                            if across in (a1 - half, a2 + half) and abs((low_end + high_end) / 2 - (b1 + b2) / 2) < 20 * width:
                                low_now, high_now = extent.get(across, (low_end, high_end))
                                extent[across] = (min(low_now, low_end), max(high_now, high_end))
                # the corner's track: the one whose shapes end at the marker
                below = [track for track, (low_end, high_end) in extent.items() if abs(high_end - b1) <= 1]
                above = [track for track, (low_end, high_end) in extent.items() if abs(low_end - b2) <= 1]
                if not below and not above and len(extent) == 1:
                    # a via's enclosure, which the DEF does not spell out,
                    # makes the end: the net's shapes on its one track
                    # beside the marker lie wholly on one side of it
                    (track, (low_end, high_end)), = extent.items()
                    if high_end <= b2:
                        below = [track]
                    elif low_end >= b1:
                        above = [track]
                if len(below) + len(above) != 1:
                    reasons.append(f"no line end of {net} at the marker on one track beside it "
                                   f"({len(below) + len(above)} found)")
                    continue
                if below:
                    track = below[0]
                    low, high = b1 - 1, b2 + half          # the end lies below (or west of) the marker
                else:
                    track = above[0]
                    low, high = b1 - half, b2 + 1          # the end lies above (or east of) it
                c1, c2 = track - half, track + half
                rect = (c1, low, c2, high) if vertical else (low, c1, high, c2)
                break
            if rect is None:
                print(f"line_ends: left: {where}: {'; '.join(reasons)}")
                left += 1
                continue
            line = f"{net} {layer} {rect[0]} {rect[1]} {rect[2]} {rect[3]}"
            if line in known:
                print(f"line_ends: left: {where}: its line end was lengthened before")
                left += 1
                continue
            known.add(line)
            patches.append(line + "\n")
            print(f"line_ends: {where}: {net} lengthened by {rect[2] - rect[0]} x {rect[3] - rect[1]}")
    existing = [line.strip() for line in open(patches_path)] if os.path.exists(patches_path) else []
    cuts, eol_left = cut_back(eol_markers, touched, set(existing), widths, direction, end_to_end, scale)
    with open(patches_path, "w") as handle:
        handle.writelines(cuts.get(line, line) + "\n" for line in existing)
        handle.writelines(patches)
    with open(cut_path, "a") as handle:
        handle.writelines(line + "\n" for line in cuts)
    print(f"line_ends: {untouched} corner markers of untouched nets alone not taken")
    print(f"line_ends: {len(cuts)} patches cut back, {eol_left} end-of-line markers on touched nets left")
    print(f"line_ends: {len(patches)} line ends lengthened, {left} corner markers on touched nets left")


if __name__ == "__main__":
    try:
        main()
    except def_wiring.DefError as error:
        sys.exit(f"line_ends: {error}")

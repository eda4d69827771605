# The routed nets of the respin's held-net session, written into the
# database that the respin connected (openroad -python).
#   APPLY_DB      respin_connected.odb: the changed nets without wires
#   APPLY_DEF     the held-net session's routed DEF
#   APPLY_NETS    the nets that the respin routed, one a line
#   APPLY_OUT     the database written
#   APPLY_CHECK   the DEF of APPLY_OUT, written to compare each net's wiring
#   APPLY_KEEP    scripts/v1_guard.py's list; each line ending in 'keep' is a
#                 base V1 put back on the net of the pin that it lands on,
#                 with an M2 patch of the layer's minimum area
#   APPLY_TECH_LEF  the technology LEF, for the via and the patch
#   APPLY_PATCHES scripts/line_ends.py's list (net layer x1 y1 x2 y2, DEF
#                 units); each rectangle is written into its net as a path
#                 of one point and the rectangle about it (optional)
# Each net's wiring is encoded as the DEF gives it, point by point, and the
# DEF written from the result must give every routed net the same wiring as
# the held-net session did, or the script stops.
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import def_wiring  # noqa: E402


def fail(message):
    print(f"respin_apply_wires: {message}")
    sys.exit(1)


names = [line.strip() for line in open(os.environ["APPLY_NETS"]) if line.strip()]
try:
    routed = def_wiring.routed_nets(os.environ["APPLY_DEF"], names)
except def_wiring.DefError as error:
    fail(str(error))

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["APPLY_DB"])
block = db.getChip().getBlock()
tech = db.getTech()

# KEPT VIAS
# A base V1 kept on a pin (scripts/v1_guard.py) goes back on that pin's net,
# as a path of one point and the via and an M2 patch at the same point.
def pin_net(x, y, via_name):
    for inst in block.getInsts():
        box = inst.getBBox()
        if not (box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()):
            continue
        transform = inst.getTransform()
        for iterm in inst.getITerms():
            for mpin in iterm.getMTerm().getMPins():
                for shape in mpin.getGeometry():
                    if shape.getTechLayer() is None or shape.getTechLayer().getName() != "M1":
                        continue
                    corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
                    for corner in corners:
                        transform.apply(corner)
                    xs = sorted(corner.x() for corner in corners)
                    ys = sorted(corner.y() for corner in corners)
                    if xs[0] <= x <= xs[1] and ys[0] <= y <= ys[1]:
                        return iterm
    fail(f"kept {via_name} at ({x}, {y}) lands on no M1 pin")


# A kept via's patch is centred on the via unless that brings one of its
# ends nearer than M2's end-to-end spacing (ENDTOEND, plus 1 nm) to another
# net's shape on the same track: the patch then slides along the track as
# far as the via's own M2 stays covered. The other nets' shapes are the held
# nets' wiring (the connected database's DEF) and the routed nets'. In a trial
# on run 044's base the centred patch of u_cdc/_003_ ended 30 nm from the end
# of the held u_cdc/_094_, where M2 asks for 31, and the checker marked it.
def end_to_end(lef_path, layer):
    current, body = None, []
    for line in open(lef_path):
        words = line.split("#")[0].split()
        if current is None and len(words) == 2 and words[0] == "LAYER":
            current, body = words[1], []
        elif current and words[:2] == ["END", current]:
            if current == layer:
                rule = re.search(r"ENDOFLINE\s+[\d.]+\s+WITHIN\s+[\d.]+\s+ENDTOEND\s+([\d.]+)", " ".join(body))
                if rule:
                    return float(rule.group(1))
                fail(f"no end-to-end rule for {layer} in {lef_path}")
            current = None
        elif current:
            body.append(line.split("#")[0])
    fail(f"no layer {layer} in {lef_path}")


def track_neighbours(tracks, own):
    """M2 shapes (net, x1, y1, x2, y2) of every net with a point on one of
    the given track ordinates, from the connected DEF and the routed nets"""
    connected = os.path.splitext(os.environ["APPLY_DB"])[0] + ".def"
    text = open(connected).read()
    lef = os.environ["APPLY_TECH_LEF"]
    widths = def_wiring.layer_widths(text, [lef])
    rules = def_wiring.nondefault_rules(text)
    vias = def_wiring.via_shapes(text, [lef])
    head, tail = def_wiring.section(text, "NETS")
    keys = [f" {track} " for track in tracks] + [f" {track} )" for track in tracks]
    found = []
    candidates = [(name, entry) for name, entry in def_wiring.entries(text[head.end():tail.start()])
                  if name not in own and " M2 " in entry and any(key in entry for key in keys)]
    for name, entry in candidates:
        net, _, attributes, paths = def_wiring.parse_net(entry)
        for layer, *box in def_wiring.net_shapes(net, paths, def_wiring.net_rule(attributes), widths, rules, vias):
            if layer == "M2":
                found.append((name,) + tuple(box))
    for name, (_, paths) in routed.items():
        for layer, *box in def_wiring.net_shapes(name, paths, None, widths, rules, vias):
            if layer == "M2":
                found.append((name,) + tuple(box))
    return found


def slide(name, x, y, patch, via_m2, neighbours, spacing):
    """The shift along x of a kept via's patch, and a note where none serves"""
    px1, py1, px2, py2 = patch
    vx1, vx2 = via_m2
    low, high = vx2 - px2, vx1 - px1          # the via's M2 stays inside the patch
    for other, x1, y1, x2, y2 in neighbours:
        if other == name or y1 >= y + py2 or y2 <= y + py1:
            continue
        if x1 >= x + px2:
            high = min(high, x1 - spacing - 1 - (x + px2))
        elif x2 <= x + px1:
            low = max(low, x2 + spacing + 1 - (x + px1))
    if low <= 0 <= high:
        return 0, None
    if low <= high:
        return (low if low > 0 else high), None
    return 0, "no shift keeps the end-to-end spacing on both sides"


kept = {}
keep_path = os.environ.get("APPLY_KEEP", "")
keeps = []
if keep_path:
    keeps = [line.split() for line in open(keep_path)]
    keeps = [words for words in keeps if len(words) == 4 and words[3] == "keep"]
if keeps:
    scale = block.getDefUnits()
    spacing = round(end_to_end(os.environ["APPLY_TECH_LEF"], "M2") * scale)
    neighbours = track_neighbours(sorted({int(words[1]) for words in keeps}), set(routed))
    for words in keeps:
        x, y, via_name = int(words[0]), int(words[1]), words[2]
        iterm = pin_net(x, y, via_name)
        net = iterm.getNet()
        if net is None:
            fail(f"kept {via_name} at ({x}, {y}): pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} has no net")
        if net.getName() not in routed:
            fail(f"kept {via_name} at ({x}, {y}) is on {net.getName()}, which the respin did not route")
        via_shapes = def_wiring.tech_vias(os.environ["APPLY_TECH_LEF"], "V1", "M1")[via_name]
        patch = def_wiring.keep_patch(os.environ["APPLY_TECH_LEF"], via_shapes, "M2", scale)
        via_m2 = [round(value * scale) for value in via_shapes["M2"][0]]
        shift, note = slide(net.getName(), x, y, patch, (via_m2[0], via_m2[2]), neighbours, spacing)
        patch = (patch[0] + shift, patch[1], patch[2] + shift, patch[3])
        kept.setdefault(net.getName(), []).extend([
            ("M1", [("point", x, y, None), ("via", via_name)]),
            ("M2", [("point", x, y, None), ("rect",) + patch])])
        print(f"respin_apply_wires: base V1 at ({x}, {y}) kept on "
              f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}, net {net.getName()}, "
              f"patch {patch[0]} to {patch[2]} about it" + (f" (slid by {shift})" if shift else "")
              + (f"; {note}" if note else ""))
patch_path = os.environ.get("APPLY_PATCHES", "")
if patch_path:
    for line in open(patch_path):
        words = line.split()
        if not words:
            continue
        if len(words) != 6:
            fail(f"{patch_path}: line not 'net layer x1 y1 x2 y2': {line.strip()}")
        name, layer_name = words[:2]
        x1, y1, x2, y2 = (int(word) for word in words[2:])
        if name not in routed:
            fail(f"{patch_path}: {name} is not a net that the respin routed")
        if tech.findLayer(layer_name) is None or x1 >= x2 or y1 >= y2:
            fail(f"{patch_path}: bad patch {line.strip()}")
        x, y = (x1 + x2) // 2, (y1 + y2) // 2
        kept.setdefault(name, []).append(
            (layer_name, [("point", x, y, None), ("rect", x1 - x, y1 - y, x2 - x, y2 - y)]))
        print(f"respin_apply_wires: line end of {name} lengthened on {layer_name} by ({x1}, {y1}) - ({x2}, {y2})")
for name, paths in kept.items():
    header, routed_paths = routed[name]
    routed[name] = (header, routed_paths + paths)

written = 0
for name in names:
    header, paths = routed[name]
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in {os.environ['APPLY_DB']}")
    if net.getWire() is not None:
        fail(f"net {name} still has wires in {os.environ['APPLY_DB']}")
    if not paths:
        continue
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for layer_name, items in paths:
        layer = tech.findLayer(layer_name)
        if layer is None:
            fail(f"net {name}: no layer {layer_name}")

        # A net with a non-default rule keeps it on every path but a TAPER one.
        tapers = [item[1] for item in items if item[0] == "taper"]
        rule = net.getNonDefaultRule()
        if tapers:
            rule = tapers[0] and (block.findNonDefaultRule(tapers[0]) or tech.findNonDefaultRule(tapers[0]))
            if tapers[0] and rule is None:
                fail(f"net {name}: no non-default rule {tapers[0]}")
        layer_rule = rule.getLayerRule(layer) if rule else None
        if layer_rule is not None:
            encoder.newPath(layer, "ROUTED", layer_rule)
        else:
            encoder.newPath(layer, "ROUTED")
        for item in items:
            if item[0] == "taper":
                continue
            if item[0] == "point":
                _, x, y, ext = item
                if ext is None:
                    encoder.addPoint(x, y)
                else:
                    encoder.addPoint(x, y, ext)
            elif item[0] == "via":
                via = tech.findVia(item[1])
                if via is not None:
                    encoder.addTechVia(via)
                else:
                    block_via = block.findVia(item[1])
                    if block_via is None:
                        fail(f"net {name}: via {item[1]} is in neither the technology nor the block")
                    encoder.addVia(block_via)
            else:
                _, a, b, c, d = item
                encoder.addRect(a, b, c, d)
    encoder.end()
    written += 1
print(f"respin_apply_wires: wires written for {written} of {len(names)} nets")

odb.write_db(db, os.environ["APPLY_OUT"])
odb.write_def(block, os.environ["APPLY_CHECK"])
try:
    again = def_wiring.routed_nets(os.environ["APPLY_CHECK"], names)
except def_wiring.DefError as error:
    fail(f"in the written DEF: {error}")
differ = [name for name in names if again[name][1] != routed[name][1]]
if differ:
    fail(f"wiring of {len(differ)} nets differs from the routed DEF: {' '.join(differ[:10])}")
print(f"respin_apply_wires: the written database gives all {len(names)} nets the routed DEF's wiring")

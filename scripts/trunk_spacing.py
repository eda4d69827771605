# Shapes of other nets that stand closer to a clock trunk shape than the
# trunk's non-default rule allows, on a routed database (openroad -python).
#   trunk_spacing.py DB RULE
# The trunk is every net that carries RULE. On each layer where RULE gives
# a spacing, every wire and via pad of every other net, regular or special,
# is measured against the trunk's wires and via pads (corner to corner as
# well as side to side), and each one closer than the rule's spacing is
# listed, with the other shape's box in um and in DEF units. Pin shapes are
# not measured. Exit 0 when none is found, 1 when
# some are, 2 when the database cannot be read or no net carries RULE.
import os
import sys
import time

import odb

BIN = 1000   # DEF units a side


def fail(message):
    print(f"trunk_spacing: {message}")
    sys.exit(2)


def wire_shapes(net, via_cache):
    """(layer, x1, y1, x2, y2) of the net's wires and via pads, regular and special."""
    shapes = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    for layer, x1, y1, x2, y2 in via_boxes(via, via_cache):
                        shapes.append((layer, x + x1, y + y1, x + x2, y + y2))
                else:
                    shapes.append((shape.getTechLayer().getName(),
                                   shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

        # The path iterator leaves out RECT patches, and the decoder does not
        # give their offsets, so these are read from the wire's own entries
        # (opcode 14, then three operands).
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = point = None
        offsets = None
        while True:
            code = decoder.next()
            if code == odb.dbWireDecoder.END_DECODE:
                break
            if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                        odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
            elif code == odb.dbWireDecoder.POINT:
                point = decoder.getPoint()
            elif code == odb.dbWireDecoder.POINT_EXT:
                point = decoder.getPoint_ext()[:2]
            elif code in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                via = decoder.getTechVia() if code == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                bottom, top = via.getBottomLayer(), via.getTopLayer()
                layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
            elif code == odb.dbWireDecoder.RECT:
                if offsets is None:
                    offsets = [[wire.getData(index + step) for step in range(4)]
                               for index in range(wire.length()) if wire.getOpcode(index) & 31 == 14]
                x1, y1, x2, y2 = offsets.pop(0)
                shapes.append((layer.getName(), point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for layer, x1, y1, x2, y2 in via_boxes(via, via_cache):
                    shapes.append((layer, x + x1, y + y1, x + x2, y + y2))
            else:
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def via_boxes(via, cache):
    """The via's shapes on routing layers, about its origin."""
    key = (via.getObjectType(), via.getName())
    if key not in cache:
        cache[key] = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for box in via.getBoxes() if box.getTechLayer().getType() == "ROUTING"]
    return cache[key]


def bins(x1, y1, x2, y2):
    for bx in range(x1 // BIN, x2 // BIN + 1):
        for by in range(y1 // BIN, y2 // BIN + 1):
            yield bx, by


if len(sys.argv) != 3:
    fail("usage: openroad -python trunk_spacing.py DB RULE")
db_path, rule_name = sys.argv[1:]
if not os.path.isfile(db_path):
    fail(f"no database {db_path}")
started = time.time()
db = odb.dbDatabase.create()
try:
    odb.read_db(db, db_path)
except Exception as error:
    fail(f"cannot read {db_path}: {error}")
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"no block in {db_path}")
block = db.getChip().getBlock()
tech = db.getTech()
scale = block.getDefUnits()

# RULE SPACING BY LAYER
rule = block.findNonDefaultRule(rule_name) or tech.findNonDefaultRule(rule_name)
if rule is None:
    fail(f"no non-default rule {rule_name} in {db_path}")
spacing = {}
for layer in tech.getLayers():
    if layer.getType() != "ROUTING":
        continue
    layer_rule = rule.getLayerRule(layer)
    if layer_rule is not None and layer_rule.getSpacing() > 0:
        spacing[layer.getName()] = layer_rule.getSpacing()
if not spacing:
    fail(f"rule {rule_name} gives no spacing on any layer")

# TRUNK SHAPES
via_cache = {}
trunk = [net for net in block.getNets()
         if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == rule_name]
if not trunk:
    fail(f"no net carries {rule_name} in {db_path}")
trunk_ids = {net.getId() for net in trunk}
grid = {}
trunk_shapes = []
for net in trunk:
    for layer, x1, y1, x2, y2 in wire_shapes(net, via_cache):
        if layer not in spacing:
            continue
        index = len(trunk_shapes)
        trunk_shapes.append((net.getName(), x1, y1, x2, y2))
        reach = spacing[layer]
        for key in bins(x1 - reach, y1 - reach, x2 + reach, y2 + reach):
            grid.setdefault((layer,) + key, []).append(index)
    if net.getWire() is None and not net.getSWires():
        fail(f"trunk net {net.getName()} has no wires")

# EVERY OTHER SHAPE
found = {}
measured = 0
for net in block.getNets():
    name = net.getName()
    own_trunk = net.getId() in trunk_ids
    for layer, x1, y1, x2, y2 in wire_shapes(net, via_cache):
        if layer not in spacing:
            continue
        measured += 1
        seen = set()
        for key in bins(x1, y1, x2, y2):
            for index in grid.get((layer,) + key, ()):
                if index in seen:
                    continue
                seen.add(index)
                trunk_name, a1, b1, a2, b2 = trunk_shapes[index]
                if trunk_name == name or (own_trunk and name < trunk_name):
                    continue
                dx = max(0, a1 - x2, x1 - a2)
                dy = max(0, b1 - y2, y1 - b2)
                if dx * dx + dy * dy >= spacing[layer] * spacing[layer]:
                    continue
                distance = (dx * dx + dy * dy) ** 0.5
                place = (layer, trunk_name, name, (x1 + x2) // 2 // BIN, (y1 + y2) // 2 // BIN)
                if place not in found or distance < found[place][0]:
                    found[place] = (distance, layer, trunk_name, name, x1, y1, x2, y2)

for distance, layer, trunk_name, name, x1, y1, x2, y2 in sorted(found.values(), key=lambda item: item[1:]):
    print(f"{layer} trunk {trunk_name} other {name} {distance / scale:.4f} um (rule {spacing[layer] / scale:.3f}) "
          f"at ({x1 / scale:.3f}, {y1 / scale:.3f}) ({x2 / scale:.3f}, {y2 / scale:.3f}) dbu {x1} {y1} {x2} {y2}")
print(f"trunk_spacing: {len(trunk)} nets carry {rule_name} ({len(trunk_shapes)} shapes on "
      f"{' '.join(sorted(spacing))}), {measured} shapes measured in {time.time() - started:.0f} s, "
      f"{len(found)} closer than the rule")
sys.exit(1 if found else 0)

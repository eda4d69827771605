#!/usr/bin/env python3
"""Regular wiring of a DEF file, as OpenROAD's write_def gives it.

    def_wiring.py hold [--guards GUARDS] DEF NETS OUT LEF...
    def_wiring.py block DEF BLOCKS OUT TECH_LEF [RECTS]
    def_wiring.py boxes DEF NETS OUT

writes OUT, a copy of DEF in which every routed net of the NETS section that
is not named in the file NETS (one net a line) has become a special net with
the same shapes (the layers' widths from the LEF files), so that the detailed router keeps it as it lies and routes
only the nets named. The respin's routing uses it (make respin); the module's
parser also reads the routed nets back (flow/respin_apply_wires.py).

The block command writes OUT, a copy of DEF with a blockage on the cut layer
of each via of BLOCKS (x y via, DEF units, one a line; scripts/v1_guard.py
writes it) the size of the via's cut, so that the router cannot put a via
there; a line that ends in 'keep' is a via that will be put back after
routing with an M2 patch of the layer's minimum area (keep_patch), and gets
a blockage on that patch as well. Each line of RECTS (layer x1 y1 x2 y2,
DEF units; flow/respin_drc.tcl writes it) becomes a blockage on that layer.

The boxes command writes OUT, the bounding box of the wiring of each net of
NETS in DEF (name x1 y1 x2 y2, DEF units, one a line), for the router's
checker after a respin round (flow/respin_drc.tcl).

Regular wiring extends a segment by half the layer's width at each end
unless a point gives its own extension; special wiring extends by nothing
unless told, so each point is written with its extension. Any construct that
the parser does not know (MASK, VIRTUAL, STYLE, a via inside a path,
another wiring status than ROUTED, a net property) stops it with an error.

A held net with a non-default rule (the clock trunk) loses its rule as
special wiring, and the router would then keep only the layer's minimum
spacing from it. So hold also puts a blockage on each of the net's wire
and via shapes on every layer where the rule's spacing is wider than the
layer's own, grown by the difference, and the router's minimum spacing to
the blockage makes up the rule's. A path marked TAPER is at the default
width, and one marked TAPERRULE at that rule's. Special wiring takes no
rule, so hold also writes OUT_rules.txt (the .def dropped), each held net
with its rule (net rule, one a line) for the routing session to put back.

A supply shape that stands too close to a trunk net cannot be routed again,
so the trunk net is routed again instead, and each line of GUARDS (trunk
net, layer, x1 y1 x2 y2 of the supply shape in DEF units) becomes a blockage
over that shape, grown by the trunk rule's extra spacing on its layer.
"""
import re
import sys


class DefError(Exception):
    pass


def layer_widths(def_text, lef_paths, keyword="WIDTH"):
    """Default width (or minimum SPACING) of each routing layer, in DEF units,
    from the LEF."""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
    if not units:
        raise DefError("no UNITS DISTANCE MICRONS in the DEF")
    scale = int(units.group(1))
    widths = {}
    for path in lef_paths:
        layer = None
        routing = False
        for line in open(path):
            words = line.split("#")[0].split()
            if len(words) == 2 and words[0] == "LAYER" and layer is None:
                layer, routing = words[1], False
            elif words[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif len(words) == 3 and words[0] == keyword and layer and routing and layer not in widths:
                widths[layer] = round(float(words[1]) * scale)
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
    if not widths:
        raise DefError(f"no routing layer {keyword} in " + " ".join(lef_paths))
    return widths


def nondefault_rules(text):
    """rule -> layer -> {WIDTH: w, SPACING: s, ...} of the DEF's NONDEFAULTRULES."""
    head = re.search(r"^NONDEFAULTRULES \d+ ;\n", text, re.M)
    if not head:
        return {}
    tail = re.search(r"^END NONDEFAULTRULES\n", text, re.M)
    if not tail or tail.start() < head.end():
        raise DefError("NONDEFAULTRULES section not closed")
    rules = {}
    for entry in text[head.end():tail.start()].split(";"):
        tokens = entry.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise DefError(f"non-default rule entry not read: {entry.strip()[:80]}")
        layers = rules.setdefault(tokens[1], {})
        position = 2
        while position < len(tokens):
            if tokens[position] != "+":
                raise DefError(f"rule {tokens[1]}: unexpected {tokens[position]}")
            keyword = tokens[position + 1]
            position += 2
            if keyword == "LAYER":
                values = layers.setdefault(tokens[position], {})
                position += 1
                while position + 1 < len(tokens) and tokens[position] != "+":
                    values[tokens[position]] = int(tokens[position + 1])
                    position += 2
            elif keyword == "HARDSPACING":
                continue
            elif keyword in ("VIA", "VIARULE"):
                position += 1
            elif keyword == "MINCUTS":
                position += 2
            else:
                raise DefError(f"rule {tokens[1]}: + {keyword} not handled")
    return rules


def via_shapes(def_text, lef_paths):
    """name -> [(layer, x1, y1, x2, y2)] in DEF units about the via's origin,
    for the fixed vias of the LEF files and the vias of the DEF."""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
    if not units:
        raise DefError("no UNITS DISTANCE MICRONS in the DEF")
    scale = int(units.group(1))
    vias = {}
    for path in lef_paths:
        name = layer = None
        for line in open(path):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2 and name is None:
                name, layer = words[1], None
                vias[name] = []
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and layer:
                vias[name].append((layer,) + tuple(round(float(value) * scale) for value in words[1:5]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    head = re.search(r"^VIAS (\d+) ;\n", def_text, re.M)
    if not head:
        return vias
    tail = re.search(r"^END VIAS\n", def_text, re.M)
    if not tail or tail.start() < head.end():
        raise DefError("VIAS section not closed")
    for entry in def_text[head.end():tail.start()].split(";"):
        tokens = entry.replace("(", " ").replace(")", " ").split()
        if not tokens:
            continue
        name = tokens[1]
        fields = {}
        rects = []
        position = 2
        while position < len(tokens):
            if tokens[position] != "+":
                raise DefError(f"via {name}: unexpected {tokens[position]}")
            keyword = tokens[position + 1]
            end = position + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            values = tokens[position + 2:end]
            if keyword == "RECT":
                rects.append((values[0],) + tuple(int(value) for value in values[1:5]))
            elif keyword in ("VIARULE", "PATTERN"):
                pass
            elif keyword == "LAYERS":
                fields[keyword] = values
            elif keyword in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                fields[keyword] = [int(value) for value in values]
            else:
                raise DefError(f"via {name}: + {keyword} not handled")
            position = end
        if "LAYERS" in fields:
            # a generated via: its cut array, and each metal about it by its enclosure
            rows, columns = fields.get("ROWCOL", [1, 1])
            cut_x, cut_y = fields["CUTSIZE"]
            space_x, space_y = fields["CUTSPACING"]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            origin_x, origin_y = fields.get("ORIGIN", [0, 0])
            offsets = fields.get("OFFSET", [0, 0, 0, 0])
            enclosure = fields["ENCLOSURE"]
            for index, layer in ((0, fields["LAYERS"][0]), (1, fields["LAYERS"][2])):
                enclose_x, enclose_y = enclosure[2 * index:2 * index + 2]
                x = origin_x + offsets[2 * index]
                y = origin_y + offsets[2 * index + 1]
                rects.append((layer, x - (width + 1) // 2 - enclose_x, y - (height + 1) // 2 - enclose_y,
                              x + (width + 1) // 2 + enclose_x, y + (height + 1) // 2 + enclose_y))
        vias[name] = rects
    return vias


def section(text, name):
    """(start, end) of the lines between 'NAME n ;' and 'END NAME'."""
    head = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    tail = re.search(rf"^END {name}\n", text, re.M)
    if not head or not tail or tail.start() < head.end():
        raise DefError(f"no {name} section")
    return head, tail


def entries(body):
    """Split a NETS section body into (name, text) of each net."""
    found = []
    for match in re.finditer(r"^    - (\S+) .*?;\s*$", body, re.M | re.S):
        found.append((match.group(1), match.group(0)))
    return found


def parse_net(text):
    """Header tokens, other attributes and the paths of one regular net.

    Each path is (layer, items), an item being ('point', x, y, ext or None),
    ('via', name), ('rect', dx1, dy1, dx2, dy2) or, first, ('taper', rule or
    None)."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] != "-" or tokens[-1] != ";":
        raise DefError(f"net entry not closed: {text[:80]}")
    tokens = tokens[1:-1]
    name = tokens[0]
    position = 1
    header = []
    while position < len(tokens) and tokens[position] != "+":
        header.append(tokens[position])
        position += 1
    attributes = []
    paths = None
    while position < len(tokens):
        if tokens[position] != "+":
            raise DefError(f"net {name}: unexpected {tokens[position]}")
        keyword = tokens[position + 1]
        position += 2
        if keyword in ("USE", "SOURCE", "NONDEFAULTRULE"):
            attributes.append((keyword, tokens[position]))
            position += 1
        elif keyword == "ROUTED":
            if paths is not None:
                raise DefError(f"net {name}: two wiring statements")
            paths, position = parse_paths(name, tokens, position)
        else:
            raise DefError(f"net {name}: attribute + {keyword} not handled")
    return name, header, attributes, paths or []


def taper(tokens, position):
    """The ('taper', rule or None) item of a path that starts at position, if any."""
    if tokens[position] == "TAPER":
        return [("taper", None)], position + 1
    if tokens[position] == "TAPERRULE":
        return [("taper", tokens[position + 1])], position + 2
    return [], position


def parse_paths(name, tokens, position):
    paths = []
    layer = tokens[position]
    items, position = taper(tokens, position + 1)
    last = None
    while position < len(tokens) and tokens[position] != "+":
        token = tokens[position]
        if token == "NEW":
            paths.append((layer, items))
            layer = tokens[position + 1]
            items, position = taper(tokens, position + 2)
            last = None
        elif token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f"net {name}: point {' '.join(values)}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) == 3 else None
            if any(item[0] == "via" for item in items):
                raise DefError(f"net {name}: a path goes on after its via")
            items.append(("point", x, y, ext))
            last = (x, y)
            position = close + 1
        elif token == "RECT":
            if tokens[position + 1] != "(" or tokens[position + 6] != ")":
                raise DefError(f"net {name}: RECT not in the form RECT ( a b c d )")
            items.append(("rect",) + tuple(int(value) for value in tokens[position + 2:position + 6]))
            position += 7
        elif token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", ";"):
            raise DefError(f"net {name}: {token} in wiring not handled")
        else:
            if last is None:
                raise DefError(f"net {name}: via {token} without a point")
            items.append(("via", token))
            position += 1
    paths.append((layer, items))
    return paths, position


def path_width(layer, items, rule, widths, rules):
    """Width of a path: its taper rule's, else the net's rule's, else the default."""
    tapers = [item[1] for item in items if item[0] == "taper"]
    name = tapers[0] if tapers else rule
    values = rules.get(name, {}).get(layer, {}) if name else {}
    if name and name not in rules:
        raise DefError(f"no non-default rule {name} in the DEF")
    if set(values) - {"WIDTH", "SPACING"}:
        raise DefError(f"rule {name}, layer {layer}: {' '.join(sorted(set(values) - {'WIDTH', 'SPACING'}))} not handled")
    if "WIDTH" in values:
        return values["WIDTH"]
    if layer not in widths:
        raise DefError(f"no width for layer {layer}")
    return widths[layer]


def net_rule(attributes):
    rule = [value for keyword, value in attributes if keyword == "NONDEFAULTRULE"]
    return rule[0] if rule else None


def special_entry(name, header, attributes, paths, widths, rules):
    routed = []
    rects = []
    rule = net_rule(attributes)
    for layer, items in paths:
        points = [item for item in items if item[0] == "point"]
        vias = [item for item in items if item[0] == "via"]
        if len(vias) > 1:
            raise DefError(f"net {name}: two vias in one path")
        for item in items:
            if item[0] == "rect":
                if len(points) != 1:
                    raise DefError(f"net {name}: RECT on a path of {len(points)} points")
                _, x, y, _ = points[0]
                _, a, b, c, d = item
                rects.append(f"+ RECT {layer} ( {x + a} {y + b} ) ( {x + c} {y + d} )")
        if len(points) >= 2:
            width = path_width(layer, items, rule, widths, rules)
            text = f"{layer} {width}"
            for _, x, y, ext in points:
                text += f" ( {x} {y} {width // 2 if ext is None else ext} )"
            if width % 2:
                raise DefError(f"layer {layer}: odd width {width}")
            if vias:
                text += f" {vias[0][1]}"
            routed.append(text)
        elif vias:
            _, x, y, _ = points[0]
            routed.append(f"{layer} 0 ( {x} {y} ) {vias[0][1]}")
        elif not any(item[0] == "rect" for item in items):
            raise DefError(f"net {name}: a path of one point with neither via nor RECT")
    # special wiring takes no non-default rule
    lines = [f"    - {name} {' '.join(header)}".rstrip()]
    lines[0] += "".join(f" + {keyword} {value}" for keyword, value in attributes if keyword != "NONDEFAULTRULE")
    if routed:
        lines.append("      + ROUTED " + routed[0])
        lines += ["      NEW " + text for text in routed[1:]]
    lines += ["      " + rect for rect in rects]
    lines[-1] += " ;"
    return "\n".join(lines) + "\n"


def net_shapes(name, paths, rule, widths, rules, vias):
    """(layer, x1, y1, x2, y2) of each wire, RECT and via shape of a net."""
    shapes = []
    for layer, items in paths:
        points = [item for item in items if item[0] == "point"]
        if len(points) >= 2:
            half = path_width(layer, items, rule, widths, rules) // 2
        for (_, xa, ya, ea), (_, xb, yb, eb) in zip(points, points[1:]):
            ea = half if ea is None else ea
            eb = half if eb is None else eb
            if (xa, ya) > (xb, yb):
                xa, ya, ea, xb, yb, eb = xb, yb, eb, xa, ya, ea
            if ya == yb:
                shapes.append((layer, xa - ea, ya - half, xb + eb, yb + half))
            elif xa == xb:
                shapes.append((layer, xa - half, ya - ea, xb + half, yb + eb))
            else:
                raise DefError(f"net {name}: diagonal segment on {layer}")
        for item in items:
            if item[0] == "rect":
                _, x, y, _ = points[0]
                shapes.append((layer, x + item[1], y + item[2], x + item[3], y + item[4]))
            elif item[0] == "via":
                if item[1] not in vias:
                    raise DefError(f"net {name}: via {item[1]} in neither the LEF nor the DEF")
                _, x, y, _ = points[-1]
                shapes += [(via_layer, x + x1, y + y1, x + x2, y + y2) for via_layer, x1, y1, x2, y2 in vias[item[1]]]
    return shapes


def with_blockages(text, rects):
    """text with the blockage lines rects added to its BLOCKAGES section."""
    existing = re.search(r"^BLOCKAGES (\d+) ;\n", text, re.M)
    if existing:
        end = re.search(r"^END BLOCKAGES\n", text, re.M)
        if not end or end.start() < existing.end():
            raise DefError("BLOCKAGES section not closed")
        return (text[:existing.start()] + f"BLOCKAGES {int(existing.group(1)) + len(rects)} ;\n"
                + text[existing.end():end.start()] + "".join(rects) + text[end.start():])
    special = re.search(r"^SPECIALNETS \d+ ;\n", text, re.M)
    if not special:
        raise DefError("no SPECIALNETS section")
    return (text[:special.start()] + f"BLOCKAGES {len(rects)} ;\n" + "".join(rects)
            + "END BLOCKAGES\n\n" + text[special.start():])


def hold(def_path, nets_path, out_path, lef_paths, guards_path=None):
    text = open(def_path).read()
    routed = set(line.strip() for line in open(nets_path) if line.strip())
    widths = layer_widths(text, lef_paths)
    rules = nondefault_rules(text)
    head, tail = section(text, "NETS")
    kept = []
    held = []
    seen = set()
    guarded = []
    routed_rules = {}
    for name, entry in entries(text[head.end():tail.start()]):
        seen.add(name)
        net, header, attributes, paths = parse_net(entry)
        if name in routed:
            routed_rules[name] = net_rule(attributes)
        if name in routed or not paths:
            kept.append(entry + "\n")
        else:
            held.append(special_entry(net, header, attributes, paths, widths, rules))
            if net_rule(attributes):
                guarded.append((net, net_rule(attributes), paths))
    missing = sorted(routed - seen)
    if missing:
        raise DefError(f"nets to route not in the DEF: {' '.join(missing)}")
    count = int(head.group(1))
    if len(seen) != count:
        raise DefError(f"NETS says {count} nets, {len(seen)} read")

    # RULE SPACING AS BLOCKAGES
    blockages = []
    if guarded:
        spacings = layer_widths(text, lef_paths, "SPACING")
        vias = via_shapes(text, lef_paths)
    for net, rule, paths in guarded:
        if rule not in rules:
            raise DefError(f"net {net}: no non-default rule {rule} in the DEF")
        for layer, x1, y1, x2, y2 in net_shapes(net, paths, rule, widths, rules, vias):
            spacing = rules[rule].get(layer, {}).get("SPACING")
            if spacing is None:
                continue
            if layer not in spacings:
                raise DefError(f"no minimum spacing for layer {layer}")
            grow = spacing - spacings[layer]
            if grow > 0:
                blockages.append(f"    - LAYER {layer} RECT ( {x1 - grow} {y1 - grow} ) "
                                 f"( {x2 + grow} {y2 + grow} ) ;\n")

    # SUPPLY SHAPES BESIDE A TRUNK ROUTED AGAIN
    guards = [line.split() for line in open(guards_path) if line.strip()] if guards_path else []
    if guards:
        spacings = layer_widths(text, lef_paths, "SPACING")
    for guard in guards:
        if len(guard) != 6:
            raise DefError(f"guard line not read: {' '.join(guard)}")
        net, layer = guard[0], guard[1]
        x1, y1, x2, y2 = (int(value) for value in guard[2:])
        rule = routed_rules.get(net)
        if net not in routed or rule not in rules:
            raise DefError(f"guard of {net}: not a routed net with a non-default rule")
        spacing = rules[rule].get(layer, {}).get("SPACING")
        if spacing is None or layer not in spacings:
            raise DefError(f"guard of {net}: no rule spacing on layer {layer}")
        grow = spacing - spacings[layer]
        blockages.append(f"    - LAYER {layer} RECT ( {x1 - grow} {y1 - grow} ) "
                         f"( {x2 + grow} {y2 + grow} ) ;\n")

    shead, stail = section(text, "SPECIALNETS")
    specials = int(shead.group(1)) + len(held)
    result = (text[:shead.start()] + f"SPECIALNETS {specials} ;\n"
              + text[shead.end():stail.start()] + "".join(held)
              + text[stail.start():head.start()] + f"NETS {len(kept)} ;\n"
              + "".join(kept) + text[tail.start():])
    if blockages:
        result = with_blockages(result, blockages)
    open(out_path, "w").write(result)
    open(re.sub(r"\.def$", "", out_path) + "_rules.txt", "w").write(
        "".join(f"{net} {rule}\n" for net, rule, _ in guarded))
    print(f"def_wiring: {len(held)} nets held as special wiring, {len(kept)} left to the router "
          f"({len(routed)} to route), {len(blockages)} blockages for the rule spacing of {len(guarded)} held nets "
          f"and {len(guards)} supply shapes")


def tech_vias(lef_path, cut, bottom):
    """name -> {layer: [(x1, y1, x2, y2) in um]} of the LEF's fixed vias that
    have shapes on both the cut layer and the bottom layer."""
    vias = {}
    name = layer = None
    for line in open(lef_path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2 and name is None:
            name, layer = words[1], None
            vias[name] = {}
        elif name and words[0] == "LAYER":
            layer = words[1].rstrip(";")
            vias[name].setdefault(layer, [])
        elif name and words[0] == "RECT" and layer:
            vias[name][layer].append(tuple(float(value) for value in words[1:5]))
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return {via: shapes for via, shapes in vias.items() if cut in shapes and bottom in shapes}


def keep_patch(lef_path, via_shapes, layer, scale):
    """The rectangle (DEF units, about the via) of a kept via's patch on
    layer: the via's own shape on it, lengthened along the x axis until it
    has the layer's minimum AREA, as a stub of the via alone must."""
    area = width = None
    current = None
    for line in open(lef_path):
        words = line.split("#")[0].split()
        if len(words) == 2 and words[0] == "LAYER" and current is None:
            current = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == current:
            current = None
        elif current == layer and words[:1] == ["AREA"] and area is None:
            area = float(words[1])
        elif current == layer and words[:1] == ["WIDTH"] and width is None:
            width = float(words[1])
    if area is None or width is None:
        raise DefError(f"no AREA or WIDTH for {layer} in {lef_path}")
    x1, y1, x2, y2 = (round(value * scale) for value in via_shapes[layer][0])
    height = y2 - y1
    length = -(-round(area * scale * scale) // height)   # ceiling
    half = max(x2, -x1, -(-length // 2))
    return (-half, y1, half, y2)


def block(def_path, blocks_path, out_path, tech_lef, rects_path=None, cut="V1", bottom="M1", top="M2"):
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise DefError("no UNITS DISTANCE MICRONS in the DEF")
    scale = int(units.group(1))
    vias = tech_vias(tech_lef, cut, bottom)
    rects = []
    for line in open(blocks_path):
        if not line.strip():
            continue
        words = line.split()
        if len(words) not in (3, 4) or words[3:] not in ([], ["keep"]):
            raise DefError(f"{blocks_path}: line not 'x y via [keep]': {line.strip()}")
        x, y, via = words[:3]
        if via not in vias:
            raise DefError(f"{blocks_path}: {via} is no via through {cut} in {tech_lef}")
        shapes = [(cut, tuple(round(value * scale) for value in rect)) for rect in vias[via][cut]]
        if len(words) == 4:
            shapes.append((top, keep_patch(tech_lef, vias[via], top, scale)))
        for layer, (x1, y1, x2, y2) in shapes:
            rects.append(f"    - LAYER {layer} RECT ( {int(x) + x1} {int(y) + y1} ) "
                         f"( {int(x) + x2} {int(y) + y2} ) ;\n")
    for line in open(rects_path) if rects_path else []:
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 5 or not all(re.fullmatch(r"-?\d+", word) for word in words[1:]):
            raise DefError(f"{rects_path}: line not 'layer x1 y1 x2 y2': {line.strip()}")
        layer, x1, y1, x2, y2 = words[0], *(int(word) for word in words[1:])
        if x1 >= x2 or y1 >= y2:
            raise DefError(f"{rects_path}: empty box: {line.strip()}")
        rects.append(f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;\n")
    result = with_blockages(text, rects)
    open(out_path, "w").write(result)
    print(f"def_wiring: {len(rects)} blockages")


def routed_nets(def_path, names):
    """name -> (header, paths) of the named nets in the NETS section."""
    text = open(def_path).read()
    head, tail = section(text, "NETS")
    found = {}
    for name, entry in entries(text[head.end():tail.start()]):
        if name in names:
            net, header, attributes, paths = parse_net(entry)
            found[name] = (header, paths)
    missing = sorted(set(names) - set(found))
    if missing:
        raise DefError(f"nets not in {def_path}: {' '.join(missing)}")
    return found


def boxes(def_path, nets_path, out_path):
    names = [line.strip() for line in open(nets_path) if line.strip()]
    found = routed_nets(def_path, names)
    lines = []
    for name in names:
        xs, ys = [], []
        for layer, items in found[name][1]:
            last = None
            for item in items:
                if item[0] == "point":
                    last = item[1:3]
                    xs.append(item[1])
                    ys.append(item[2])
                elif item[0] == "rect":
                    xs += [last[0] + item[1], last[0] + item[3]]
                    ys += [last[1] + item[2], last[1] + item[4]]
        if xs:
            lines.append(f"{name} {min(xs)} {min(ys)} {max(xs)} {max(ys)}\n")
    open(out_path, "w").write("".join(lines))
    print(f"def_wiring: boxes of {len(lines)} of {len(names)} nets")


if __name__ == "__main__":
    guards_path = None
    if "--guards" in sys.argv:
        position = sys.argv.index("--guards")
        if position + 1 >= len(sys.argv):
            sys.exit(__doc__)
        guards_path = sys.argv[position + 1]
        del sys.argv[position:position + 2]
    usage = {"hold": None, "block": (6, 7), "boxes": (5,)}
    if len(sys.argv) < 5 or sys.argv[1] not in usage or (usage[sys.argv[1]] and len(sys.argv) not in usage[sys.argv[1]]) \
            or (sys.argv[1] == "hold" and len(sys.argv) < 6):
        sys.exit(__doc__)
    try:
        if sys.argv[1] == "hold":
            hold(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:], guards_path)
        elif sys.argv[1] == "boxes":
            boxes(sys.argv[2], sys.argv[3], sys.argv[4])
        else:
            block(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], *sys.argv[6:])
    except DefError as error:
        sys.exit(f"def_wiring: {error}")

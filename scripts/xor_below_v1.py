#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

FIRST_CHANGED = "V1"
report_path = None


def write_report(text):
    if report_path:
        os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
        with open(report_path, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


def fail(message):
    write_report(f"xor: {message}\nXOR BELOW V1 FAIL\n")
    sys.exit(1)


# LAYER MAP
# The technology's connectivity runs from M1 through V1 and M2 up to the pad,
# so the layers from V1 upwards are those reached from V1 through it. Every
# purpose of their GDS layer numbers (pin, label, net, blockage) goes with
# them.
def upper_layer_numbers(technology):
    root = ElementTree.parse(technology).getroot()
    symbols = {}
    for text in root.iter("symbols"):
        name, _, value = (text.text or "").partition("=")
        numbers = re.findall(r"(\d+)/\d+", value)
        if numbers:
            symbols[name.strip()] = {int(number) for number in numbers}
    stack = {}
    for text in root.iter("connection"):
        lower, via, upper = [part.strip() for part in (text.text or "").split(",")]
        stack[lower] = (via, upper)

    start = [lower for lower, (via, _) in stack.items() if via == FIRST_CHANGED]
    if len(start) != 1 or FIRST_CHANGED not in symbols:
        raise ValueError(f"{technology} gives no single conductor below {FIRST_CHANGED}")
    names = []
    conductor = start[0]
    while conductor in stack and len(names) < 2 * len(stack):
        via, conductor = stack[conductor]
        names += [via, conductor]
    numbers = set()
    for name in names:
        numbers |= symbols.get(name, set())
    return names, numbers


def layer_names(technology, properties):
    names = {}
    text = ElementTree.parse(technology).getroot().findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        found = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        label = " ".join((entry.findtext("name") or "").split()[3:])
        if found and label:
            names[(int(found.group(1)), int(found.group(2)))] = label
    return names


# Layers that every cell of every standard-cell library draws below V1 must
# be in any placed design, so their absence points at a broken stream or map.
def expected_layers(libraries, upper):
    expected = None
    for path in libraries:
        layout = db.Layout()
        layout.read(path)
        cells = [cell for cell in layout.each_cell() if not cell.is_empty()]
        drawn = set()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in upper:
                continue
            if cells and all(not cell.shapes(index).is_empty() for cell in cells):
                drawn.add((info.layer, info.datatype))
        expected = drawn if expected is None else expected & drawn
    return expected or set()


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    return layout


def flat_texts(layout, index):
    texts = db.Texts(layout.top_cell().begin_shapes_rec(index))
    return sorted((text.string, text.x, text.y) for text in texts.each())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("--technology", required=True, help="KLayout .lyt of the platform")
    parser.add_argument("--libraries", required=True, help="glob of the standard-cell GDS files")
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()
    started = time.time()
    global report_path
    report_path = arguments.report

    # PLATFORM
    technology = arguments.technology
    libraries = sorted(glob.glob(arguments.libraries))
    if not os.path.isfile(technology):
        fail(f"no file {technology}")
    if not libraries:
        fail(f"no standard-cell library matches {arguments.libraries}")
    try:
        upper_names, upper = upper_layer_numbers(technology)
        properties = ElementTree.parse(technology).getroot().findtext("layer-properties_file")
        names = layer_names(technology, os.path.join(os.path.dirname(technology), properties))
        expected = expected_layers(libraries, upper)
    except Exception as error:
        fail(f"cannot read the platform's layer map: {error}")
    if not expected:
        fail("the standard-cell libraries give no layer below V1")

    # LAYOUTS
    base = read_layout(arguments.base)
    respin = read_layout(arguments.respin)
    loaded = time.time()
    if base.dbu != respin.dbu:
        fail(f"database units differ: {base.dbu} in the base, {respin.dbu} in the respin")
    base_tops = sorted(cell.name for cell in base.top_cells())
    respin_tops = sorted(cell.name for cell in respin.top_cells())
    if base_tops != respin_tops or len(base_tops) != 1:
        fail(f"top cells differ or are not single: {base_tops} in the base, {respin_tops} in the respin")

    layers = set(expected)
    for layout in (base, respin):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in upper:
                layers.add((info.layer, info.datatype))

    # XOR
    # Both top cells are compared flat in one deep shape store, which keeps
    # the cell hierarchy, so a placed design of 60,000 cells needs no tiling.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    failures = []
    for layer in sorted(layers):
        counts = []
        regions = []
        texts = []
        for layout in (base, respin):
            index = layout.find_layer(*layer)
            if index is None:
                counts.append(0)
                regions.append(db.Region())
                texts.append([])
                continue
            region = db.Region(layout.top_cell().begin_shapes_rec(index), store)
            regions.append(region)
            texts.append(flat_texts(layout, index))
            counts.append(region.count() + len(texts[-1]))
        difference = (regions[0] ^ regions[1]).count()
        difference += len(set(texts[0]) ^ set(texts[1]))
        name = names.get(layer, "")
        rows.append((layer, name, counts[0], counts[1], difference))
        label = f"{layer[0]}/{layer[1]} {name}".strip()
        if layer in expected and counts == [0, 0]:
            failures.append(f"layer {label} is absent from both files")
        if difference:
            failures.append(f"layer {label} differs in {difference} shapes")

    # REPORT
    lines = [
        f"base:   {arguments.base}",
        f"respin: {arguments.respin}",
        f"top cell: {base_tops[0]}",
        f"left out, V1 and above: {' '.join(upper_names)} (GDS layers {' '.join(str(number) for number in sorted(upper))})",
        "",
        f"{'layer':<8} {'name':<18} {'base':>10} {'respin':>10} {'xor':>8}",
    ]
    for layer, name, base_count, respin_count, difference in rows:
        lines.append(f"{f'{layer[0]}/{layer[1]}':<8} {name:<18} {base_count:>10} {respin_count:>10} {difference:>8}")
    lines += [
        "",
        f"layers compared: {len(rows)}, expected in every design: {len(expected)}",
        f"time: {loaded - started:.1f} s to read, {time.time() - loaded:.1f} s to compare, {arguments.threads} threads",
    ]
    lines += [f"xor: {failure}" for failure in failures]
    lines.append("XOR BELOW V1 FAIL" if failures else "XOR BELOW V1 PASS")
    write_report("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


# PLATFORM
# The logic cells (LEF class CORE alone, so no fill, tap or decap) and the
# width of their placement site come from the cell LEFs.
def read_libraries(pattern):
    cells = set()
    site = None
    for path in sorted(glob.glob(pattern)):
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            if re.search(r"^\s*CLASS CORE ;", body, re.M):
                cells.add(name)
        found = re.search(r"^SITE \S+\s+CLASS CORE ;\s+SIZE ([\d.]+) BY", text, re.M)
        if found and site is None:
            site = float(found.group(1))
    return cells, site


def layer_of(technology, symbol):
    for text in ElementTree.parse(technology).getroot().iter("symbols"):
        found = re.fullmatch(rf"\s*{symbol}='(\d+)/(\d+)'\s*", text.text or "")
        if found:
            return int(found.group(1)), int(found.group(2))
    raise ValueError(f"{technology} has no symbol {symbol}")


# BAD COPIES
def moved_copy(path, target, logic_cells, site):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    centre = top.bbox().center()
    candidates = []
    for instance in top.each_inst():
        if instance.is_regular_array() or instance.cell.name not in logic_cells:
            continue
        distance = instance.bbox().center().distance(centre)
        candidates.append((distance, instance.bbox().left, instance.bbox().bottom, instance))
    if not candidates:
        raise ValueError(f"{path} places no logic cell at its top level")
    _, _, _, instance = min(candidates, key=lambda entry: entry[:3])
    step = int(round(site / layout.dbu))
    before = instance.bbox().p1
    instance.transform(db.Trans(db.Vector(step, 0)))
    layout.write(target)
    return f"{instance.cell.name} at ({before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) um moved by {site} um"


def added_copy(path, target, m1):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    index = layout.layer(*m1)
    width = int(round(0.018 / layout.dbu))
    length = int(round(0.144 / layout.dbu))
    area = top.bbox()
    places = [(area.left + area.width() * column // 20, area.bottom + area.height() * row // 20)
              for row in range(1, 20) for column in range(1, 20)]
    places.sort(key=lambda place: (abs(place[0] - area.center().x) + abs(place[1] - area.center().y), place))
    for x, y in places:
        box = db.Box(x, y, x + width, y + length)
        if db.Region(top.begin_shapes_rec_touching(index, box.enlarged(width, width))).is_empty():
            top.shapes(index).insert(box)
            layout.write(target)
            return f"M1 rectangle 0.018 x 0.144 um at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um"
    raise ValueError(f"no free place for an M1 rectangle in {path}")


def renamed_copy(path, target):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    top.name = top.name + "_renamed"
    layout.write(target)
    return f"top cell renamed {top.name}"


def cleared_copy(path, target, layer):
    layout = db.Layout()
    layout.read(path)
    index = layout.find_layer(*layer)
    if index is not None:
        layout.clear_layer(index)
    layout.write(target)
    return f"layer {layer[0]}/{layer[1]} cleared, compared with itself"


def unchanged_copy(path, target):
    layout = db.Layout()
    layout.read(path)
    layout.write(target)
    return "read and written again by KLayout"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--libraries", required=True)
    parser.add_argument("--lef", required=True, help="glob of the standard-cell LEFs")
    parser.add_argument("--xor", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "xor_below_v1.py"))
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        print(f"xor self-test: no file {arguments.gds}")
        print("XOR SELF-TEST FAIL")
        return 1
    logic_cells, site = read_libraries(arguments.lef)
    if not logic_cells or site is None:
        print(f"xor self-test: no logic cell or site in {arguments.lef}")
        print("XOR SELF-TEST FAIL")
        return 1
    m1 = layer_of(arguments.technology, "M1")
    fin = (2, 0)

    shutil.rmtree(arguments.out, ignore_errors=True)
    os.makedirs(arguments.out)
    out = arguments.out
    copy = os.path.join(out, "copy.gds")
    shutil.copyfile(arguments.gds, copy)

    # CASES
    # Each case is a base, a respin, what was done and whether the XOR must
    # pass, and for a failure the text that names its cause.
    cases = [
        ("copy", arguments.gds, copy, "byte copy", True, None),
        ("unchanged", arguments.gds, os.path.join(out, "unchanged.gds"),
         unchanged_copy(arguments.gds, os.path.join(out, "unchanged.gds")), True, None),
        ("moved", arguments.gds, os.path.join(out, "moved.gds"),
         moved_copy(arguments.gds, os.path.join(out, "moved.gds"), logic_cells, site), False, "differs in"),
        ("added", arguments.gds, os.path.join(out, "added.gds"),
         added_copy(arguments.gds, os.path.join(out, "added.gds"), m1), False,
         f"layer {m1[0]}/{m1[1]} M1 drawing differs in 1 shapes"),
        ("renamed", arguments.gds, os.path.join(out, "renamed.gds"),
         renamed_copy(arguments.gds, os.path.join(out, "renamed.gds")), False, "top cells differ"),
        ("missing", arguments.gds, os.path.join(out, "missing.gds"), "respin file absent", False, "no file"),
    ]
    cleared = os.path.join(out, "cleared.gds")
    cases.append(("cleared", cleared, cleared, cleared_copy(arguments.gds, cleared, fin), False,
                  "absent from both files"))

    failures = 0
    for name, base, respin, what, should_pass, cause in cases:
        report = os.path.join(out, f"{name}.rpt")
        command = [sys.executable, arguments.xor, base, respin, "--technology", arguments.technology,
                   "--libraries", arguments.libraries, "--threads", str(arguments.threads), "--report", report]
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(out, f"{name}.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        lines = result.stdout.strip().splitlines()
        verdict = lines[-1] if lines else "(no output)"
        if should_pass:
            good = result.returncode == 0 and verdict == "XOR BELOW V1 PASS"
        else:
            good = result.returncode != 0 and verdict == "XOR BELOW V1 FAIL" and cause in result.stdout
        reasons = [line for line in lines if line.startswith("xor: ")]
        seen = reasons[0][5:] if reasons else verdict
        print(f"{name:<10} {what}")
        print(f"{'':<10} exit {result.returncode}, {seen}: {'as expected' if good else 'WRONG'}")
        failures += 0 if good else 1

    print("XOR SELF-TEST FAIL" if failures else "XOR SELF-TEST PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Sort the paths of scripts/setup_paths.tcl into the design's path groups.

Usage: setup_groups.py PATHS.json [--stages N]

Prints, for each group, the worst slack, the endpoints short of zero, and
where the worst path's delay sits: cells, wires and memory access, after
the launching clock. A path that no group claims stops the script.
"""
import json
import re
import sys

# GROUPS
# The first group whose start and end patterns both match takes the path.
GROUPS = [
    ("crossings", r"^hclk:|^clk:", r"^(hclk|clk):", "other"),
    ("same-cycle port paths", r"^clk:(rec_|dbf_)", r"^(rec_|dbf_)", None),
    ("memory reads", r"^clk:.*/u_macro/", r".", None),
    ("flops into the memories", r".", r"/u_macro/", None),
    ("port inputs (rec_, dbf_)", r"^clk:(rec_|dbf_)", r".", None),
    ("port outputs (rec_, dbf_)", r".", r"^(rec_|dbf_)", None),
    ("AHB and test ports", r"^(clk|hclk):(h|scan_|test_mode|rst_n)", r".", None),
    ("AHB and test outputs", r".", r"^(h|irq|scan_out)", None),
    ("neighbor store reads into the model", r"u_chroma/u_context/", r"u_chroma/u_model/", None),
    ("model unit", r"u_chroma/u_model/", r"u_chroma/u_model/", None),
    ("grant and block table into the model", r".", r"u_chroma/u_model/", None),
    ("model into the lanes and offsets", r"u_chroma/u_model/", r".", None),
    ("lanes (multiply, shift, clip)", r".", r"u_chroma/g_lane", None),
    ("merge point into the stores", r"u_chroma/", r"u_chroma/u_context/", None),
    ("grant loop (scoreboard)", r"u_scoreboard/", r"u_scoreboard/", None),
    ("luma pass-through", r"u_intake/|u_downsample", r"u_intake/|u_downsample", None),
    ("chroma path control", r"u_chroma/|u_scoreboard/", r"u_chroma/|u_scoreboard/", None),
    ("registers and crossings logic", r"u_regs/|u_cdc/|u_clk_reset/|u_hclk_reset/", r".", None),
    ("into the registers and crossings logic", r".", r"u_regs/|u_cdc/", None),
    ("other", r".", r".", None),
]


def group_of(start, end, start_clock, end_clock):
    if start_clock and end_clock and start_clock != end_clock:
        return "crossings"
    key = f"{start_clock}:{start}"
    for name, start_pattern, end_pattern, _ in GROUPS[1:]:
        if re.search(start_pattern, key) and re.search(end_pattern, end):
            return name
    raise SystemExit(f"setup_groups: no group for {start} -> {end}")


def split(check):
    path = check["source_path"]
    memory = cell = wire = 0.0
    for before, after in zip(path, path[1:]):
        delay = (after["arrival"] - before["arrival"]) * 1e12
        if after.get("instance") and after.get("instance") == before.get("instance"):
            if re.search(r"fakeram|fakeregfile", after["cell"]):
                memory += delay
            else:
                cell += delay
        else:
            wire += delay
    launch = path[0]["arrival"] * 1e12 if path else 0.0
    return launch, cell, wire, memory


def stages(check, count):
    path = check["source_path"]
    steps = []
    for before, after in zip(path, path[1:]):
        delay = (after["arrival"] - before["arrival"]) * 1e12
        same = after.get("instance") and after.get("instance") == before.get("instance")
        steps.append((delay, after["pin"], after["cell"] if same else "wire"))
    return sorted(steps, reverse=True)[:count]


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    count = int(sys.argv[sys.argv.index("--stages") + 1]) if "--stages" in sys.argv else 3
    text = open(sys.argv[1]).read()
    if "{" not in text:
        raise SystemExit(f"setup_groups: no JSON report in {sys.argv[1]}")
    checks = json.loads(text[text.index("{"):])["checks"]
    if not checks:
        raise SystemExit("setup_groups: the report holds no path")

    groups = {}
    for check in checks:
        start, end = check["startpoint"], check["endpoint"]
        name = group_of(start, end, check.get("source_clock", ""), check.get("target_clock", ""))
        groups.setdefault(name, []).append(check)

    print(f"{len(checks)} endpoints, {sum(c['slack'] < 0 for c in checks)} short")
    print()
    order = sorted(groups, key=lambda name: min(c["slack"] for c in groups[name]))
    print(f"{'group':42s} {'worst':>8s} {'short':>6s} {'listed':>6s} {'launch':>7s} {'cells':>6s} {'wires':>6s} {'memory':>6s}")
    for name in order:
        worst = min(groups[name], key=lambda c: c["slack"])
        launch, cell, wire, memory = split(worst)
        short = sum(c["slack"] < 0 for c in groups[name])
        print(f"{name:42s} {worst['slack'] * 1e12:8.1f} {short:6d} {len(groups[name]):6d} {launch:7.1f} {cell:6.1f} {wire:6.1f} {memory:6.1f}")
    print()
    for name in order:
        worst = min(groups[name], key=lambda c: c["slack"])
        print(f"{name}: {worst['slack'] * 1e12:.1f} ps, {worst['startpoint']} -> {worst['endpoint']}")
        for delay, pin, kind in stages(worst, count):
            print(f"    {delay:6.1f} ps  {kind:28s} {pin}")


if __name__ == "__main__":
    main()

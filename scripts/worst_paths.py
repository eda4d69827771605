#!/usr/bin/env python3
# usage: worst_paths.py --out FILE SIGNOFF_FOLDER... (build/signoff/NAME of each configuration)
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

STAGES = 4
# Setup is read at the slow corner and hold at the fast one, as the
# specification's timing targets give them.
CHECKS = (("setup", "SS", "setup.rpt", ("setup", "output_setup", "recovery")),
          ("hold", "FF", "hold.rpt", ("hold", "output_hold", "removal")))
NUMBER = r"-?[0-9]+\.[0-9]+"


def stop(text):
    sys.exit(f"worst_paths: {text}")


def paths_of(report):
    if not report.is_file() or report.stat().st_size == 0:
        stop(f"missing or empty report {report}")
    lines = report.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint: ")]
    if not starts:
        stop(f"no path in {report}")
    paths = []
    for number, begin in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(lines)
        paths.append(read_path(report, lines[begin:end], begin + 1))
    return paths


def header(block, key):
    for index, line in enumerate(block):
        if line.startswith(key + ": "):
            text = line[len(key) + 2:].strip()
            # The kind of start or end point may follow on the next line.
            if not text.endswith(")") and index + 1 < len(block) and block[index + 1].startswith(" "):
                text += " " + block[index + 1].strip()
            return text
    return None


def read_path(report, block, line_number):
    start = header(block, "Startpoint")
    end = header(block, "Endpoint")
    group = header(block, "Path Group")
    slack_lines = [line for line in block if re.search(r"slack \((MET|VIOLATED)\)", line)]
    arrival_lines = [line for line in block if line.strip().endswith("data arrival time")]
    required_lines = [line for line in block if line.strip().endswith("data required time")]
    if None in (start, end, group) or not slack_lines or not arrival_lines or not required_lines:
        stop(f"{report}: the path at line {line_number} has no start, end, group, slack, arrival or required time")
    slack = float(re.search(NUMBER, slack_lines[-1]).group())
    start_name = start.split(" (")[0]

    # The launch ends at the start register's clock pin, or at the input's
    # external delay, and the data path runs from there to its arrival.
    table = []
    for line in block:
        if line.strip().endswith("data arrival time"):
            break
        fields = re.match(r"^\s*((?:-?[0-9]+(?:\.[0-9]+)?\s+)+)([\^v]\s+)?(.+)$", line)
        if fields:
            numbers = fields.group(1).split()
            if len(numbers) >= 2:
                table.append((float(numbers[-2]), float(numbers[-1]), fields.group(3).strip(), line.rstrip()))
    launch = None
    for index, (_, _, description, _) in enumerate(table):
        if description == "input external delay" or description.startswith(start_name + "/"):
            launch = index
            break
    if launch is None:
        stop(f"{report}: the path at line {line_number} never reaches its start {start_name}")
    data = table[launch + 1:]
    if not data:
        stop(f"{report}: the path at line {line_number} has no data stages")
    return {"report": report, "line": line_number, "start": start, "end": end, "group": group,
            "slack": slack, "slack_line": slack_lines[-1].strip(), "launch": table[launch],
            "data": data, "arrival": arrival_lines[0].strip(), "required": required_lines[-1].strip()}


def summary_slack(checks, items, mode, corner):
    # The sign-off's own items give the same worst slack, in ns with more
    # digits, so the report is read against them.
    slack = checks.get("slack")
    if slack is None:
        return None
    found = []
    for item in slack.get("items", []):
        name = item.get("name", "")
        if any(name == f"{kind}/{mode}/{corner}" for kind in items):
            value = re.match(r"\s*(" + NUMBER + r"|-?[0-9.e+-]+) ns", item.get("text", ""))
            if not value:
                stop(f"unread slack item {name}: {item.get('text')}")
            found.append(float(value.group(1)))
    return min(found) if found else None


def section(folder):
    name = folder.name
    config = Path("signoff") / f"{name}.toml"
    summary = folder / "report.json"
    if not config.is_file():
        stop(f"no configuration {config} for {folder}")
    if not summary.is_file():
        stop(f"no sign-off report {summary}")
    try:
        checks = json.loads(summary.read_text())["checks"]
    except (ValueError, KeyError) as error:
        stop(f"unread sign-off report {summary}: {error}")
    modes = [mode["name"] for mode in tomllib.loads(config.read_text()).get("mode", [])]
    if not modes:
        stop(f"{config} has no mode")
    period = None
    for mode in tomllib.loads(config.read_text()).get("mode", []):
        if mode["name"] == "func":
            period = mode.get("vars", {}).get("CLK_PERIOD_PS")

    lines = [f"{name}" + (f" (clk at {period} ps in func)" if period else ""), "=" * 72, ""]
    for mode in modes:
        for check, corner, file_name, items in CHECKS:
            report = folder / "timing" / mode / corner / file_name
            paths = paths_of(report)
            worst = min(paths, key=lambda path: path["slack"])
            expected = summary_slack(checks, items, mode, corner)
            if expected is None:
                stop(f"{summary} has no {check} slack of {mode} at {corner}")
            if abs(expected - worst["slack"]) > 0.0001:
                stop(f"{report}: worst {check} slack {worst['slack']:.4f} ns, where {summary} gives {expected:.6f} ns")
            lines += excerpt(folder, mode, check, corner, worst, expected)
    return lines


def excerpt(folder, mode, check, corner, path, slack):
    launch_time = path["launch"][1]
    arrival = float(re.match(NUMBER, path["arrival"]).group())
    data = path["data"]
    slowest = sorted(range(len(data)), key=lambda index: -abs(data[index][0]))[:STAGES]
    share = sum(abs(data[index][0]) for index in slowest)
    total = arrival - launch_time
    lines = [f"{mode}, {check} at {corner}: {1000 * slack:+.2f} ps, "
             f"{path['report'].relative_to(folder)} line {path['line']}",
             f"  Startpoint: {path['start']}",
             f"  Endpoint: {path['end']}",
             f"  Path Group: {path['group']}",
             f"  launched at {1000 * launch_time:.1f} ps ({path['launch'][2]}), "
             f"{1000 * total:.1f} ps of data path in {len(data)} pins, "
             f"the {len(slowest)} largest delays {1000 * share:.1f} ps:"]
    lines += ["  " + data[index][3] for index in sorted(slowest)]
    lines += ["  " + path["arrival"], "  " + path["required"], "  " + path["slack_line"], ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()
    lines = ["Worst setup path at SS and hold path at FF of each mode, from the sign-off's own reports",
             "(full clock expansion, times in ns; delays of output pins are cells, of input pins wires)", ""]
    for folder in arguments.folders:
        lines += section(Path(folder))
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


main()

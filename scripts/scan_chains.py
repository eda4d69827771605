#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8
SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){},]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
PORT = re.compile(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*$")

OUTPUTS = ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")


def kind(master):
    base = SUFFIX.sub("", master)
    if base.startswith("SDFH"):
        return "scan"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    if base.startswith("ICG"):
        return "gate"
    return "other"


def read_netlist(path):
    inputs = set()
    drivers = {}
    instances = {}
    with open(path) as netlist:
        text = netlist.read()

    # Statements end at a semicolon outside an escaped name.
    statements = []
    current = []
    escaped = False
    for char in text:
        if escaped and char.isspace():
            escaped = False
        elif char == "\\":
            escaped = True
        if char == ";" and not escaped:
            statements.append("".join(current))
            current = []
        else:
            current.append(char)

    for statement in statements:
        statement = statement.strip()
        match = PORT.match(statement)
        if match:
            name = match.group(4)
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{bit}]")
            else:
                inputs.add(name)
            continue
        match = ASSIGN.match(statement)
        if match:
            drivers[match.group(1).strip()] = ("assign", match.group(2).strip())
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {pin: (net or "").strip() for pin, net in PIN.findall(body)}
        instances[name] = (master, pins)
        for pin in OUTPUTS:
            if pins.get(pin):
                drivers[pins[pin]] = ("instance", name, pin)
    return inputs, drivers, instances


def clock_port(net, inputs, drivers, instances):
    for _ in range(64):
        if net in inputs:
            return net
        driver = drivers.get(net)
        if driver is None:
            return "?"
        if driver[0] == "assign":
            net = driver[1]
            continue
        master, pins = instances[driver[1]]
        role = kind(master)
        if role == "gate":
            net = pins.get("CLK", "")
        elif role in ("buffer", "inverter"):
            net = pins.get("A", "")
        else:
            return "?"
    return "?"


def trace(index, inputs, drivers, instances):
    net = f"scan_out[{index}]"
    flops = []
    visited = set()
    invert = 0
    fault = ""
    for _ in range(1000000):
        if net == f"scan_in[{index}]":
            break
        if net in inputs:
            fault = f"reaches input {net}"
            break
        if not net:
            fault = f"input of {flops[-1] if flops else 'scan_out'} is unconnected"
            break
        driver = drivers.get(net)
        if driver is None:
            fault = f"net {net} has no driver"
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        name = driver[1]
        master, pins = instances[name]
        role = kind(master)
        if role == "scan" and driver[2] == "QN":
            flops.append(name)
            invert ^= 1
            net = pins.get("SI", "")
        elif role == "buffer":
            net = pins.get("A", "")
        elif role == "inverter":
            invert ^= 1
            net = pins.get("A", "")
        else:
            fault = f"net {net} is driven by {name} ({master})"
            break
        if name in visited:
            fault = f"loop at {name}"
            break
        visited.add(name)
    flops.reverse()
    return flops, invert, fault


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    parser.add_argument("--report", required=True)
    parser.add_argument("--stitch-log", required=True, action="append",
                        help="log with a stitch report, in flow order (placement, then clock tree)")
    args = parser.parse_args()

    # The clock-tree stage stitches the chains again, so the last report counts.
    stitched = {}
    for path in args.stitch_log:
        with open(path) as log:
            for line in log:
                match = re.match(r"Scan chain (\d+): (\d+) flops", line)
                if match:
                    stitched[int(match.group(1))] = int(match.group(2))

    inputs, drivers, instances = read_netlist(args.netlist)
    scan_flops = {name for name, (master, _) in instances.items() if kind(master) == "scan"}
    faults = []
    seen = set()
    rows = []
    lines = []

    for index in range(CHAINS):
        flops, invert, fault = trace(index, inputs, drivers, instances)
        clocks = {}
        for name in flops:
            port = clock_port(instances[name][1].get("CLK", ""), inputs, drivers, instances)
            clocks[port] = clocks.get(port, 0) + 1
        clock = max(clocks, key=clocks.get) if clocks else "?"
        expected = "hclk" if index == 0 else "clk"
        if fault:
            faults.append(f"chain {index}: {fault}")
        if stitched.get(index) != len(flops):
            faults.append(f"chain {index}: {len(flops)} flops, stitch report {stitched.get(index)}")
        if set(clocks) - {expected}:
            faults.append(f"chain {index}: flops on {clocks}, expected only {expected}")
        if flops and re.search(r"sync/stage1", flops[-1]):
            faults.append(f"chain {index}: ends on synchronizer first stage {flops[-1]}")
        for name in flops:
            if name in seen:
                faults.append(f"chain {index}: {name} is in more than one chain")
            seen.add(name)
        rows.append(f"{index} {len(flops)} {invert} {1 if clock == 'hclk' else 0}")
        last = flops[-1] if flops else "-"
        lines.append(f"chain {index}: {len(flops)} flops, clock {clock}, "
                     f"{'inverting' if invert else 'non-inverting'}, last {last}")

    missing = scan_flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, e.g. {sorted(missing)[:5]}")
    lines.append(f"scan flops: {len(scan_flops)}, in chains: {len(seen & scan_flops)}")
    lines += [f"FAULT {fault}" for fault in faults]

    with open(args.table, "w") as table:
        table.write("\n".join(rows) + "\n")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# usage: soc_budgets.py CONFIG MODE [SDC ...] (one Tcl list a line)
import pathlib
import re
import sys
import tomllib


def load(path):
    with open(path, "rb") as file:
        return tomllib.load(file)


def word(value):
    text = str(value)
    if any(character in text for character in "{}\\\n"):
        sys.exit(f"soc_budgets: cannot quote {text!r}")
    return "{" + text + "}"


def line(*words):
    print(" ".join(word(" ".join(item) if isinstance(item, list) else item) for item in words))


def applies(entry, mode):
    return "modes" not in entry or mode in entry["modes"]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: soc_budgets.py CONFIG MODE [SDC ...]")
    config_path = pathlib.Path(sys.argv[1])
    mode = sys.argv[2]
    resolved = [pathlib.Path(path) for path in sys.argv[3:]]
    root = config_path.resolve().parent.parent
    config = load(config_path)
    if "include" not in config:
        sys.exit(f"soc_budgets: {config_path} includes no limits file")
    limits = load(root / config["include"])
    timing = limits.get("timing", {})

    # CLOCKS
    clocks = [entry for entry in timing.get("clock", []) if applies(entry, mode)]
    if not clocks:
        sys.exit(f"soc_budgets: no clock of mode {mode} in {config['include']}")
    for entry in clocks:
        hold, setup = entry["uncertainty_ns"]
        for name in entry["name"]:
            line("clock", name, entry["period_ns"] * 1000, hold * 1000, setup * 1000)

    # PORTS, IN THE ORDER OF THE LIMITS FILE
    for entry in timing.get("port", []):
        if not applies(entry, mode):
            continue
        names = entry["name"]
        for direction in ("input", "output"):
            if f"{direction}_ns" in entry:
                low, high = entry[f"{direction}_ns"]
                line("budget", names, direction, low * 1000, high * 1000, "ps")
            if f"{direction}_pct" in entry:
                low, high = entry[f"{direction}_pct"]
                line("budget", names, direction, low, high, "pct")
        if "driver" in entry:
            line("driver", names, entry["driver"])
        if "load_ff" in entry:
            line("load", names, entry["load_ff"])

    # ALLOWED PORTS
    for entry in config.get("allow", []):
        if entry["what"] in ("unread_input", "constant_output"):
            line(entry["what"], entry["names"])

    # MODE CONSTRAINTS
    modes = [entry for entry in config.get("mode", []) if entry["name"] == mode]
    if len(modes) != 1:
        sys.exit(f"soc_budgets: {config_path} has no single mode {mode}")
    line("sdc", modes[0]["sdc"])
    for name, value in modes[0].get("vars", {}).items():
        line("var", name, value)

    # RESETS
    # The limits give no budget to rst_n, so a reset's release takes the
    # input delay that the mode's constraints give it. The func constraints
    # derive it from the clk period, so it is read from constraints written
    # out with their figures (the hand-off's REVISION_func_PERIOD.sdc), given
    # after the mode. Without them only the reset ports are listed.
    resets = []
    for entry in config.get("crossing", []):
        if entry["scheme"] == "reset" and applies(entry, mode):
            resets += [name for name in entry["from"] if name not in resets]
    if not resets:
        return
    line("reset", resets)
    if not resolved:
        return
    for path in resolved:
        if not path.is_file():
            sys.exit(f"soc_budgets: no constraints file {path}")
    text = "\n".join(path.read_text() for path in resolved)
    for name in resets:
        delays = {}
        for command in re.findall(r"^set_input_delay\s.*\[get_ports\s+\{?" + re.escape(name) + r"\}?\]\s*$", text, re.M):
            # Braced names may hold brackets, so braces go before brackets.
            words = re.sub(r"\[[^\]]*\]", " ", re.sub(r"\{[^{}]*\}", "{}", command)).split()
            values = [word for word in words[1:] if re.fullmatch(r"-?[0-9]+(\.[0-9]*)?", word)]
            bounds = [bound for bound in ("min", "max") if f"-{bound}" in words] or ["min", "max"]
            if len(values) != 1:
                sys.exit(f"soc_budgets: unread input delay of {name}: {command}")
            for bound in bounds:
                if bound in delays:
                    sys.exit(f"soc_budgets: two {bound} input delays of {name} in {' '.join(map(str, resolved))}")
                delays[bound] = float(values[0])
        if sorted(delays) != ["max", "min"]:
            sys.exit(f"soc_budgets: no min and max input delay of {name} in {' '.join(map(str, resolved))}")
        line("budget", [name], "input", delays["min"], delays["max"], "ps")

main()

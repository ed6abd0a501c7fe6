#!/usr/bin/env python3
"""Hand-off SDC of one level and mode, merged from what its slow and fast timing sessions wrote"""

import argparse
import re
import subprocess
import sys

DELAY_COMMANDS = ("set_input_delay", "set_output_delay")
CORNER_LIBRARY = re.compile(r"get_lib_cells \{[^{}/ ]+/([^{}/ ]+)\}")
TARGET = re.compile(r"(\[get_(?:ports|pins) \{[^{}]*\}\])$")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^{}]*)\}\]")
STANDALONE_FAULTS = ("source ", "env(", "/opt/", "at_mean_arrival", "mean_clock_arrival")


def fail(message):
    print(f"handoff_sdc: {message}", file=sys.stderr)
    sys.exit(1)


def commands(path):
    """The file's commands, each joined over its continued lines, without the writer's header."""
    with open(path) as source:
        lines = source.read().splitlines()
    joined = []
    pieces = []
    for line in lines:
        if line.endswith("\\"):
            pieces.append(line[:-1].strip())
            continue
        joined.append(" ".join(pieces + [line.strip()]) if pieces else line)
        pieces = []
    if pieces:
        fail(f"{path}: the last command is cut off")
    start = next((i for i, line in enumerate(joined) if line.startswith("current_design ")), None)
    if start is None:
        fail(f"{path}: no current_design line")
    return [CORNER_LIBRARY.sub(r"get_lib_cells {*/\1}", line) for line in joined[start:]]


def side(command):
    words = command.split()
    if "-max" in words and "-min" not in words:
        return "max"
    if "-min" in words and "-max" not in words:
        return "min"
    if "-min" in words or "-max" in words:
        fail(f"both -min and -max in: {command}")
    return "both"


def restrict(command, to_side):
    """The command for one side only. A command for both sides gets the flag before -add_delay."""
    if side(command) == to_side:
        return command
    if " -add_delay" not in command:
        fail(f"no -add_delay in: {command}")
    return command.replace(" -add_delay", f" -{to_side} -add_delay", 1)


def split(path):
    """Port delays by command and target in file order, every other command, and where the
    first port delay stood among those."""
    delays = {}
    others = []
    first_delay = None
    for command in commands(path):
        name = command.split(" ", 1)[0]
        if name not in DELAY_COMMANDS:
            others.append(command)
            continue
        target = TARGET.search(command)
        if not target:
            fail(f"{path}: no port or pin at the end of: {command}")
        delays.setdefault((name, target.group(1)), []).append(command)
        if first_delay is None:
            first_delay = len(others)
    if first_delay is None:
        fail(f"{path}: no port delay")
    return delays, others, first_delay


def arrivals(path):
    means = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) != 2:
                fail(f"{path}: unparsed line: {line.rstrip()}")
            means[words[0]] = float(words[1])
    if not means:
        fail(f"{path}: no clock")
    return means


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--constraints", required=True, help="the project's SDC of the level")
    parser.add_argument("--layout", required=True, help="the final layout, as the header names it")
    parser.add_argument("--slow", required=True, help="resolved SDC of the slow session (and .arrivals)")
    parser.add_argument("--fast", required=True, help="resolved SDC of the fast session (and .arrivals)")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    slow_delays, slow_others, first_delay = split(options.slow + ".sdc")
    fast_delays, fast_others, _ = split(options.fast + ".sdc")
    if slow_others != fast_others:
        for slow_line, fast_line in zip(slow_others + [""], fast_others + [""]):
            if slow_line != fast_line:
                fail(f"the sessions differ outside the port delays:\n  SS: {slow_line}\n  FF: {fast_line}")
    if slow_delays.keys() != fast_delays.keys():
        missing = sorted(set(slow_delays) ^ set(fast_delays))
        fail(f"the sessions delay different ports, first {missing[0]}")

    # Each port's -max delays from the slow session, then its -min delays from the fast one, so that
    # each side keeps the reference register that its own corner chose
    delay_lines = []
    references = {"max": set(), "min": set()}
    for key, slow_commands in slow_delays.items():
        for to_side, corner_commands in (("max", slow_commands), ("min", fast_delays[key])):
            for command in corner_commands:
                if side(command) in (to_side, "both"):
                    line = restrict(command, to_side)
                    delay_lines.append(line)
                    references[to_side].update(REFERENCE.findall(line))

    body = slow_others[:first_delay] + delay_lines + slow_others[first_delay:]
    for line in body:
        if any(fault in line for fault in STANDALONE_FAULTS):
            fail(f"the constraints do not stand alone: {line}")

    slow_means = arrivals(options.slow + ".arrivals")
    fast_means = arrivals(options.fast + ".arrivals")
    if slow_means.keys() != fast_means.keys():
        fail("the sessions measured different clocks")
    described = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True)
    commit = described.stdout.strip() if described.returncode == 0 else "unknown"
    header = [
        f"# {options.level} constraints of the {options.mode} mode, standing alone, in ps and fF",
        f"# Written from {options.constraints} (SIGNOFF_MODE={options.mode}) by one timing session a corner",
        f"# on the final layout ({options.layout}, commit {commit}), with its netlist and parasitics.",
        "# Port delays count from the clock pin of the register nearest the clock's mean arrival, -max",
        "# delays at the register chosen at SS and -min delays at the one chosen at FF. A tool without",
        "# -reference_pin can add the mean arrival to an input delay and take it off an output delay",
        "# instead, and then loses the clock reconvergence credit on output paths. Mean arrivals in ps:",
        *(f"#   {clock} {slow_means[clock]:.1f} at SS, {fast_means[clock]:.1f} at FF" for clock in slow_means),
        f"# Reference pins of -max delays: {', '.join(sorted(references['max'])) or 'none'}",
        f"# Reference pins of -min delays: {', '.join(sorted(references['min'])) or 'none'}",
        "",
        "set_units -time ps -capacitance fF",
    ]
    with open(options.out, "w") as out:
        out.write("\n".join(header + body) + "\n")


if __name__ == "__main__":
    main()

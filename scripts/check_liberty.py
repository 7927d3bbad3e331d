#!/usr/bin/env python3
"""Timing arcs of a Liberty view."""

import re
import sys

# Ports that must carry both setup and hold arcs, since the SoC times its test
# paths through them
TEST_PORTS = r"scan_in\[\d+\]|scan_en|test_mode"
BRACE = re.compile(r"[{}]")


def fail(message):
    sys.exit(f"LIBERTY FAIL: {message}")


def pin_groups(text):
    """Yield the name and body of every pin group, with its nested groups."""
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth:
            brace = BRACE.search(text, position)
            if not brace:
                fail(f"pin {match.group(1)} is not closed")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_liberty.py VIEW.lib")
    path = sys.argv[1]
    print(f"Checking the arcs of {path}")
    with open(path) as file:
        text = file.read()

    # Find the supplies
    for net, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        if not re.search(r'pg_pin\("%s"\)\s*\{[^}]*pg_type\s*:\s*%s;' % (net, kind), text):
            fail(f"{path} has no pg_pin {net} of type {kind}")
        if not re.search(r"voltage_map\s*\(\s*%s\s*," % net, text):
            fail(f"{path} has no voltage_map for {net}")

    # Collect the arcs of each signal pin
    pins = {}
    for name, body in pin_groups(text):
        direction = re.search(r"\bdirection\s*:\s*(\w+)\s*;", body)
        if not direction:
            fail(f"pin {name} has no direction")
        clock = re.search(r"\bclock\s*:\s*true\s*;", body) is not None
        arcs = []
        for timing in re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"\s*;', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
            kind = kind.group(1) if kind else "combinational"
            if not related and not (clock and kind in ("min_clock_tree_path", "max_clock_tree_path")):
                fail(f"pin {name} has a {kind} timing group without related_pin")
            arcs.append((related.group(1) if related else name, kind))
        pins[name] = (direction.group(1), clock, arcs)
    if not pins:
        fail(f"{path} has no signal pins")

    # Hold every port but the clocks to its arcs
    clocks = sorted(name for name, (_, clock, _) in pins.items() if clock)
    problems = []
    for name, (direction, clock, arcs) in pins.items():
        kinds = {kind for _, kind in arcs}
        if clock:
            if not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
                problems.append(f"clock {name} has no insertion delay")
            continue
        if any(related not in clocks for related, _ in arcs):
            problems.append(f"{name} has an arc from a pin that is not a clock")
        if direction == "input" and not kinds & {"setup_rising", "setup_falling"}:
            problems.append(f"input {name} has no setup arc")
        if re.fullmatch(TEST_PORTS, name) and not kinds & {"hold_rising", "hold_falling"}:
            problems.append(f"test input {name} has no hold arc")
        if direction == "output" and not kinds & {"rising_edge", "falling_edge", "combinational"}:
            problems.append(f"output {name} has no clock-to-output arc")
    groups = sum(len(arcs) for _, _, arcs in pins.values())
    print(f"{len(pins)} signal pins, clocks {' '.join(clocks)}, {groups} timing groups")
    if problems:
        fail(f"{len(problems)} missing or stray arcs: {'; '.join(problems[:8])}")
    print(f"PASS: every port of {path} but the clocks has its arcs")


if __name__ == "__main__":
    main()

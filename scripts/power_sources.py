#!/usr/bin/env python3
"""Power feed points for sign-off's IR drop run."""

# The SoC's TopMetal2 straps run east-west over the block, VDD at
# y = 100 + 200 j um and VSS 20 um above it, and feed every full-height
# TopMetal1 strap of their net where they cross it. This script finds those
# straps in the routed DEF and rewrites the [power] table of the sign-off
# configuration between its two marker lines.

import re
import sys

# With --check, compare the configuration with the DEF and change nothing
arguments = [argument for argument in sys.argv[1:] if argument != "--check"]
check = len(arguments) < len(sys.argv) - 1
def_path = arguments[0] if len(arguments) > 0 else "build/rdc/final.def"
config_path = arguments[1] if len(arguments) > 1 else "signoff/rdc.toml"
rows = {"VDD": [100.0 + 200.0 * j for j in range(6)], "VSS": [120.0 + 200.0 * j for j in range(6)]}
begin = "# Power feed points, written by scripts/power_sources.py"
end = "# End of power feed points"

# Find the full-height TopMetal1 straps of each net
with open(def_path) as file:
    text = file.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(v) for v in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
straps = {"VDD": [], "VSS": []}
net = None
for line in special.splitlines():
    match = re.match(r"\s*- (\S+)", line)
    if match:
        net = match.group(1)
    match = re.search(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", line)
    if match and net in straps:
        x, y0, _, y1 = match.groups()
        if int(y1) - int(y0) > 0.9 * (die[3] - die[1]):
            straps[net].append(int(x) / units)
for name, found in straps.items():
    print(f"{name}: {len(found)} full-height TopMetal1 straps")
    if len(found) < 10:
        sys.exit(f"{def_path}: only {len(found)} TopMetal1 straps of {name}")

# Write the feed points into the configuration
lines = [begin, "[power]"]
for name in ("VDD", "VSS"):
    points = [f'["TopMetal1", {x:.2f}, {y:.1f}]' for x in sorted(straps[name]) for y in rows[name]]
    lines.append(f"sources.{name} = [")
    lines += [f"  {point}," for point in points]
    lines.append("]")
    print(f"{name}: {len(points)} feed points")
lines.append(end)
with open(config_path) as file:
    config = file.read()
if begin in config:
    head = config[:config.index(begin)]
    tail = config[config.index(end) + len(end) + 1:]
else:
    head = config.rstrip("\n") + "\n\n"
    tail = ""
written = head + "\n".join(lines) + "\n" + tail
if check:
    if written != config:
        sys.exit(f"FAIL: the feed points in {config_path} do not match the straps in {def_path}")
    print(f"PASS: the feed points in {config_path} match the straps in {def_path}")
else:
    with open(config_path, "w") as file:
        file.write(written)
    print(f"Wrote {config_path}")

#!/usr/bin/env python3
"""Pin order table from a routed DEF."""

import argparse
import re
import sys

# Each edge is read in increasing coordinate, so south and north pins count
# from west to east, and west and east pins from south to north
EDGES = ("south", "east", "north", "west")

# Rectangle of a pin shape for each placement orientation, from its
# offsets (x0, y0, x1, y1) around the placement point
ORIENTATIONS = {
    "N": lambda x0, y0, x1, y1: (x0, y0, x1, y1),
    "S": lambda x0, y0, x1, y1: (-x1, -y1, -x0, -y0),
    "W": lambda x0, y0, x1, y1: (-y1, x0, -y0, x1),
    "E": lambda x0, y0, x1, y1: (y0, -x1, y1, -x0),
    "FN": lambda x0, y0, x1, y1: (-x1, y0, -x0, y1),
    "FS": lambda x0, y0, x1, y1: (x0, -y1, x1, -y0),
    "FW": lambda x0, y0, x1, y1: (y0, x0, y1, x1),
    "FE": lambda x0, y0, x1, y1: (-y1, -x1, -y0, -x0),
}


def fail(message):
    sys.exit(f"PIN TABLE FAIL: {message}")


def read_pins(path):
    """Return the die box, the units and the signal pins of a DEF."""
    units = None
    die = None
    declared = None
    statements = []
    with open(path) as file:
        inside = False
        for line in file:
            if not inside:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)\s*;", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*;", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
                match = re.match(r"\s*PINS (\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                    statement = ""
                continue
            if re.match(r"\s*END PINS", line):
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                statements.append(statement.strip())
                statement = ""
        else:
            if inside:
                fail(f"{path} ends inside its PINS section")
    if units is None or die is None:
        fail(f"{path} has no UNITS or no rectangular DIEAREA")
    if declared is None:
        fail(f"{path} has no PINS section")
    if declared == 0 or not statements:
        fail(f"{path} declares no pins")
    if len(statements) != declared:
        fail(f"{path} declares {declared} pins and holds {len(statements)}")

    pins = []
    supplies = 0
    for statement in statements:
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not match:
            fail(f"cannot read the pin statement '{statement[:80]}'")
        name = match.group(1)
        use = re.search(r"\+ USE (\w+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies += 1
            continue
        if re.search(r"\+ (POLYGON|VIA) ", statement):
            fail(f"pin {name} has a polygon or via, and the table takes rectangles only")
        ports = statement.split("+ PORT")
        if len(ports) > 2:
            fail(f"pin {name} has {len(ports) - 1} ports, and the table takes one")
        shapes = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                            r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if len(shapes) != 1 or not place:
            fail(f"pin {name} needs exactly one rectangle and a placement, "
                 f"and has {len(shapes)} rectangles{'' if place else ' and no placement'}")
        layer = shapes[0][0]
        offsets = [int(value) for value in shapes[0][1:]]
        orientation = place.group(4)
        if orientation not in ORIENTATIONS:
            fail(f"pin {name} has the unknown orientation {orientation}")
        x0, y0, x1, y1 = ORIENTATIONS[orientation](*offsets)
        x = int(place.group(2))
        y = int(place.group(3))
        pins.append({"name": name, "layer": layer, "box": (x + x0, y + y0, x + x1, y + y1)})
    if not pins:
        fail(f"{path} has no signal pins")
    return units, die, pins, supplies


def edge_of(box, die):
    """Name the die edge that a pin rectangle touches."""
    touched = []
    if box[1] <= die[1]:
        touched.append("south")
    if box[2] >= die[2]:
        touched.append("east")
    if box[3] >= die[3]:
        touched.append("north")
    if box[0] <= die[0]:
        touched.append("west")
    return touched


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of a routed DEF as a table")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--source", help="origin of the DEF named in the table's header, by default its path")
    arguments = parser.parse_args()

    # Read the pins
    print(f"Reading the pins of {arguments.def_file}")
    units, die, pins, supplies = read_pins(arguments.def_file)
    print(f"Signal pins: {len(pins)}, supply pins skipped: {supplies}")

    # Sort the pins by edge and position
    rows = []
    problems = []
    for pin in pins:
        box = pin["box"]
        touched = edge_of(box, die)
        if len(touched) != 1:
            where = "no edge" if not touched else " and ".join(touched)
            problems.append(f"{pin['name']} at ({box[0] / units:.3f}, {box[1] / units:.3f}) touches {where}")
            continue
        x = (box[0] + box[2]) / 2 / units
        y = (box[1] + box[3]) / 2 / units
        along = x if touched[0] in ("south", "north") else y
        rows.append((EDGES.index(touched[0]), along, touched[0], pin["name"], x, y, pin["layer"]))
    if problems:
        fail(f"{len(problems)} pins are not on exactly one die edge: {'; '.join(problems[:5])}")
    rows.sort()
    for first, second in zip(rows, rows[1:]):
        if first[:2] == second[:2]:
            fail(f"pins {first[3]} and {second[3]} share one position on the {first[2]} edge")

    # Write the table
    source = arguments.source or arguments.def_file
    name_width = max(len("pin"), max(len(row[3]) for row in rows))
    layer_width = max(len("layer"), max(len(row[6]) for row in rows))
    columns = [5, 5, name_width, 9, 9, layer_width]
    rule = " ".join("=" * width for width in columns)
    lines = [
        f".. Generated by scripts/pin_table.py from {source}. Run it again rather than edit this file.",
        "",
        "Pin order",
        "=========",
        "",
        "These are the signal pins of the block's layout. South and north pins are",
        "counted from west to east, east and west pins from south to north. A",
        "position is the centre of the pin shape in microns from the lower left",
        "corner of the die. Supply pins are not listed.",
        "",
        rule,
        " ".join(heading.ljust(width) for heading, width in zip(("edge", "order", "pin", "x (um)", "y (um)", "layer"), columns)).rstrip(),
        rule,
    ]
    order = {}
    for _, _, edge, name, x, y, layer in rows:
        order[edge] = order.get(edge, 0) + 1
        fields = (edge, str(order[edge]), name, f"{x:.3f}", f"{y:.3f}", layer)
        lines.append(" ".join(field.ljust(width) for field, width in zip(fields, columns)).rstrip())
    lines.append(rule)
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    summary = ", ".join(f"{order[edge]} {edge}" for edge in EDGES if edge in order)
    print(f"Wrote {arguments.output}: {summary}")


if __name__ == "__main__":
    main()

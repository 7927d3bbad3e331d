#!/usr/bin/env python3
# Design description of a source copy

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path, help="folder of the copy, relative to the repository root")
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    design = json.loads((arguments.source / "design.json").read_text())
    moved = []

    def move(path):
        path = str(arguments.source / path)
        moved.append(path)
        return path

    # Point every source path into the copy, because sign-off reads them from the repository root
    design["files"] = [move(path) for path in design["files"]]
    design["inc"] = [move(path) for path in design["inc"]]
    design["spec"] = move(design["spec"])
    design["model"] = move(design["model"])
    design["flow"]["config"] = move(design["flow"]["config"])
    design["flow"]["sdc"] = [move(path) for path in design["flow"]["sdc"]]
    bench = design["bench"]
    bench["files"] = [move(path) for path in bench["files"]]
    bench["inc"] = [move(path) for path in bench["inc"]]
    bench["data"] = [move(path) for path in bench["data"]]

    # Send the runs to the copy's cases, since the bench also runs from the root
    if len(bench["data"]) != 1:
        print(f"copy_design: expected one case folder, found {bench['data']}")
        return 1
    bench["plusargs"] = [f"{entry} +cases={bench['data'][0]}" for entry in bench["plusargs"]]

    missing = [path for path in moved if not Path(path).exists()]
    if missing:
        print(f"copy_design: missing in the copy: {' '.join(missing)}")
        return 1

    arguments.output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"copy_design: {arguments.output} names {len(moved)} paths in {arguments.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

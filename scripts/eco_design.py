#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_design.py
# Design description of a patched RTL copy
# ----------------------------------------------------------------------
"""usage: eco_design.py --rtl-dir DIR DESIGN.json OUTPUT.json

Writes a copy of the design description whose RTL files are taken from
DIR. Every other entry, the bench included, stays as it is.
"""
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--rtl-dir", required=True)
    parser.add_argument("design")
    parser.add_argument("output")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    files = []
    for name in design["files"]:
        path = Path(name)
        if path.parts[0] != "rtl":
            raise SystemExit(f"error: {name} is not under rtl/")
        copy = Path(arguments.rtl_dir, *path.parts[1:])
        if not copy.is_file():
            raise SystemExit(f"error: no patched copy {copy}")
        files.append(copy.as_posix())
    design["files"] = files
    Path(arguments.output).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

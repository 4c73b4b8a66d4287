#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drop_port.py
# Copy of a flat netlist with one output port made internal
# ----------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Turn an output port of a flat netlist into a wire")
    parser.add_argument("port", help="output port name")
    parser.add_argument("netlist", help="flat gate netlist")
    parser.add_argument("output", help="netlist to write")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    name = re.escape(args.port)

    # Declaration first, then the name in the module's port list
    declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{name}\s*;", re.M)
    text, declarations = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {args.port};", text)
    headers = [m for m in re.finditer(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
               if re.search(rf"\b{name}\b", m.group(1))]
    listed = 0
    if len(headers) == 1:
        start, end = headers[0].span(1)
        ports, listed = re.subn(rf"(,\s*{name}\b|\b{name}\s*,)", "", text[start:end], count=1)
        text = text[:start] + ports + text[end:]
    if declarations != 1 or listed != 1:
        print(f"FAIL: port {args.port} found {declarations} times declared, {listed} times listed")
        return 1

    Path(args.output).write_text(text)
    print(f"{args.output}: {args.port} is internal")
    return 0


if __name__ == "__main__":
    sys.exit(main())

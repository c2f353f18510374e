#!/usr/bin/env python3
"""Copy a flat Verilog netlist without some of its output ports.

Connections to a removed port are left open, so the cells that drove it
stay and drive nothing.
"""
import argparse
import re
import sys


def remove_ports(text, ports):
    for port in ports:
        name = re.escape(port)
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        if not header:
            sys.exit("no module header")
        names = [item.strip() for item in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"no port {port}")
        names.remove(port)
        text = text[: header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
        text, count = re.subn(rf"^\s*output\s+(\[[^\]]*\]\s*)?{name}\s*;\s*\n", "", text, flags=re.M)
        if count != 1:
            sys.exit(f"port {port} is not declared as an output once")
        text = re.sub(rf"\(\s*{name}(\s*\[\s*\d+\s*\])?\s*\)", "()", text)
        text = re.sub(rf"^\s*assign\s+{name}(\s*\[\s*\d+\s*\])?\s*=.*?;\s*\n", "", text, flags=re.M)
        if re.search(rf"\b{name}\b", text):
            sys.exit(f"port {port} is still referenced")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(remove_ports(text, args.port))


if __name__ == "__main__":
    main()

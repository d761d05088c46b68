#!/usr/bin/env python3
"""Netlist copy for equivalence."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--remove-port", action="append", default=[], help="output port to take off")
    parser.add_argument("--tie-open", action="append", default=[], metavar="CELL_PREFIX:PIN",
                        help="tie this pin low where cells of this prefix leave it open")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        sys.exit(f"{args.netlist}: no module header")
    ports = [name.strip() for name in header.group(2).split(",")]
    for port in args.remove_port:
        if port not in ports:
            sys.exit(f"{args.netlist}: no port {port}")
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text)
        if count != 1:
            sys.exit(f"{args.netlist}: port {port} is not declared once as an output")
        ports.remove(port)
        print(f"removed output {port}")

    for rule in args.tie_open:
        prefix, pin = rule.split(":")
        instance = re.compile(rf"^(\s*{re.escape(prefix)}\w*\s+\S+\s*\()(.*?\);)", re.M | re.S)
        tied = 0

        def tie(match):
            nonlocal tied
            if re.search(rf"\.{re.escape(pin)}\s*\(\s*\S", match.group(2)):
                return match.group(0)
            tied += 1
            body = re.sub(rf"\.{re.escape(pin)}\s*\(\s*\)\s*,?\s*", "", match.group(2))
            return f"{match.group(1)}.{pin}(1'b0),\n    {body}"

        text = instance.sub(tie, text)
        print(f"tied {tied} open {pin} pins of {prefix}* low")

    new_header = f"module {header.group(1)} ({', '.join(ports)});"
    text = text[: header.start()] + new_header + text[header.end():]
    with open(args.copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

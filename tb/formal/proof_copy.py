#!/usr/bin/env python3
"""Proof copy of a halfband filter."""

import argparse
import re
import sys

# Registers that each filter shows at its ports, as (port, width, value)
STATE = {
    "dsm_hb2": [
        ("state_delay", 112, "{delay[7], delay[6], delay[5], delay[4], delay[3], delay[2], delay[1]}"),
        ("state_outer", 28, "outer"),
        ("state_inner", 26, "inner"),
    ],
    "dsm_hb3": [
        ("state_delay", 96, "{delay[6], delay[5], delay[4], delay[3], delay[2], delay[1]}"),
        ("state_sum", 25, "sum"),
    ],
}
PAIRS = {"dsm_hb2": (51, ["pair3", "pair2", "pair1"]), "dsm_hb3": (34, ["pair2", "pair1"])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--module", required=True, choices=sorted(STATE))
    parser.add_argument("--name", required=True, help="module name of the copy")
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    if not re.search(rf"^module {args.module}\b", text, re.M):
        sys.exit(f"{args.source}: no module {args.module}")
    text = re.sub(rf"^module {args.module}\b", f"module {args.name}", text, flags=re.M)

    # Turn each gated clock into an enable of core_clk
    # The tile's ICG cells pass or drop whole edges of core_clk, so an enable sampled at the same edge
    # gives the registers the same values.
    for clock in ("odd", "even"):
        text = re.sub(rf"input\s+logic\s+{clock}_clk,", f"input  logic {clock}_enable,", text)
        text = text.replace(f"always_ff @(posedge {clock}_clk) begin",
                            f"always_ff @(posedge core_clk) if ({clock}_enable) begin")
        if f"{clock}_clk" in text:
            sys.exit(f"{args.source}: {clock}_clk is used in a form that the copy does not handle")

    # Show the registers at ports, the pair registers only where the filter has them
    width, pairs = PAIRS[args.module]
    state = list(STATE[args.module])
    if all(re.search(rf"\blogic\s+signed\s+\[16:0\]\s+{pair};", text) for pair in pairs):
        state.append(("state_pairs", width, "{" + ", ".join(pairs) + "}"))
    else:
        state.append(("state_pairs", width, "'0"))
    header = re.search(r"\n\);\n", text)
    if header is None:
        sys.exit(f"{args.source}: no end of the port list")
    ports = "".join(f",\n  output logic [{width - 1}:0] {port}" for port, width, _ in state)
    text = text[:header.start()] + ports + text[header.start():]
    assigns = "".join(f"  assign {port} = {value};\n" for port, _, value in state)
    text = re.sub(r"\nendmodule\s*$", "\n" + assigns + "\nendmodule\n", text)

    with open(args.copy, "w") as handle:
        handle.write(text)
    print(f"{args.copy}: {args.module} as {args.name}, {len(state)} state ports")


if __name__ == "__main__":
    main()

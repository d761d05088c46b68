#!/usr/bin/env python3
# Top power configuration of one corner
"""Write the top's sign-off configuration for the drop at one corner's power.

Every tile instance counts with power_mw of the tile's own run at that corner.
The configuration is written under build/, because it follows the tile's run.
"""

import argparse
import json
import pathlib
import sys

CORNERS = ("SS", "TT", "FF")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def tile_power(report_path, corner):
    path = pathlib.Path(report_path)
    if not path.is_file():
        fail(f"no tile report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not a sign-off report ({error})")

    # Take the figure only from a run at the asked corner
    name = report.get("name", "")
    if not name.endswith(f"-{corner}"):
        fail(f"{path} is the report of {name or 'an unnamed run'}, not of the tile at {corner}")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        fail(f"{path} gives no power_mw")
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=CORNERS)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--top", default="dsm_top")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    power = tile_power(args.tile_report, args.corner)
    print(f"tile power at {args.corner}: {power} mW, from {args.tile_report}")

    # Write the configuration
    text = (
        f"# Macro top power at {args.corner}, written by scripts/top_corner_config.py\n"
        f"# from {args.tile_report}\n\n"
        f'include = "signoff/{args.top}.toml"\n'
        f'name = "{args.top}-{args.corner}"\n\n'
        "[power]\n"
        f'corner = "{args.corner}"\n'
        f"macro_mw.dsm_tile = {power}\n"
    )
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    print(f"PASS: wrote {output}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# bump_sources.py : writes the top's bump feed points into its sign-off file
# ============================================================================
"""Rewrite the [power] sources of signoff/d2d_top.toml between its markers.

The bumps and the M9 strap pattern are those of flow/d2d_top/pdn.tcl, and
the die is the one of flow/d2d_top/config.mk. Every bump whose pad lies on
the die is used. A bump feeds every strap of its net that lies wholly under
its pad, at points 2 um apart along the strap.
"""

import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CONFIG = ROOT / "signoff" / "d2d_top.toml"
FLOW_CONFIG = ROOT / "flow" / "d2d_top" / "config.mk"
BEGIN = "# Sources below are written by scripts/bump_sources.py."
END = "# End of the written sources."

# Bump grid
BUMP_PITCH = 40.0
FIRST_COLUMN = 25.0
FIRST_ROW = 30.0
PAD = 16.0

# M9 straps
STRAP_WIDTH = 2.0
STRAP_PITCH = 6.0
FIRST_STRAP = {"VDD": 3.0, "VSS": 6.0}
POINTS = (-7.0, -5.0, -3.0, -1.0, 1.0, 3.0, 5.0, 7.0)


def bump_net(column, row):
    return "VDD" if (column + row) % 2 == 0 else "VSS"


def die_size():
    match = re.search(r"^export DIE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$",
                      FLOW_CONFIG.read_text(), re.MULTILINE)
    if not match:
        sys.exit(f"bump_sources: no DIE_AREA in {FLOW_CONFIG}")
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return x1 - x0, y1 - y0


def sources(net, die_width, die_height):
    lines = []
    row = 0
    y = FIRST_ROW
    while y + PAD / 2.0 <= die_height:
        column = 0
        x = FIRST_COLUMN
        while x + PAD / 2.0 <= die_width:
            if bump_net(column, row) == net:
                straps = []
                center = FIRST_STRAP[net]
                while center < die_width:
                    if abs(center - x) + STRAP_WIDTH / 2.0 <= PAD / 2.0:
                        straps.append(center)
                    center += STRAP_PITCH
                for strap in straps:
                    points = ", ".join(f'["M9", {strap:.1f}, {y + dy:.1f}]' for dy in POINTS)
                    lines.append(f"    {points},")
            column += 1
            x += BUMP_PITCH
        row += 1
        y += BUMP_PITCH
    return lines


def main():
    text = CONFIG.read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"bump_sources: {CONFIG} needs one line '{BEGIN}' and one line '{END}'")
    head, rest = text.split(BEGIN + "\n")
    _, tail = rest.split(END + "\n")
    die_width, die_height = die_size()
    block = [BEGIN]
    for net in ("VDD", "VSS"):
        block.append(f"sources.{net} = [")
        block.extend(sources(net, die_width, die_height))
        block.append("]")
    block.append(END)
    CONFIG.write_text(head + "\n".join(block) + "\n" + tail)


if __name__ == "__main__":
    main()

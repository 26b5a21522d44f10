#!/usr/bin/env python3
"""Copy of a top DEF with one floorplan fault, for the floorplan check to catch."""

import argparse
import re
import sys


def crowd_ports(text, units, layer, pitch):
    """Move the second north port on a layer one track east of the first."""
    top = int(re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text).group(1))
    pins = text.index("\nPINS ")
    end = text.index("\nEND PINS", pins)
    pattern = re.compile(r"- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER "
                         + re.escape(layer) + r" \( \S+ \S+ \) \( \S+ (\S+) \)\s+\+ PLACED \( (\d+) (\d+) \) \w+ ;")
    north = [match for match in pattern.finditer(text, pins, end) if int(match.group(4)) + int(match.group(2)) == top]
    if len(north) < 2:
        raise SystemExit(f"floorplan fault: fewer than two north ports on {layer}")
    north.sort(key=lambda match: int(match.group(3)))
    first, second = north[0], north[1]
    moved = int(first.group(3)) + round(pitch * units)
    print(f"floorplan fault: {second.group(1)} moved to {moved / units:.3f} um, one {layer} track from {first.group(1)}")
    return text[:second.start(3)] + str(moved) + text[second.end(3):]


def strap_into_keepout(text, units):
    """Stretch the first vertical M7 strap that ends below the keep-out up to its centre."""
    blockage = re.search(r"- PLACEMENT\s+RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not blockage:
        raise SystemExit("floorplan fault: no placement blockage for the keep-out")
    left, bottom, right, top = (int(value) for value in blockage.groups())
    special = text.index("\nSPECIALNETS ")
    pattern = re.compile(r"M7 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)")
    for match in pattern.finditer(text, special):
        x1, y1, x2, y2 = (int(value) for value in match.groups())
        if x1 == x2 and left < x1 < right and bottom - units <= y2 <= bottom:
            centre = (bottom + top) // 2
            print(f"floorplan fault: M7 strap at x {x1 / units:.3f} um stretched from {y2 / units:.3f} "
                  f"to {centre / units:.3f} um, into the keep-out")
            return text[:match.start(4)] + str(centre) + text[match.end(4):]
    raise SystemExit("floorplan fault: no M7 strap ends just below the keep-out")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--fault", choices=["crowded-ports", "strap-in-keepout"], required=True)
    parser.add_argument("--layer", default="M5")
    parser.add_argument("--pitch", type=float, default=0.048, help="the layer's track pitch in um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if arguments.fault == "crowded-ports":
        copy = crowd_ports(text, units, arguments.layer, arguments.pitch)
    else:
        copy = strap_into_keepout(text, units)
    with open(arguments.out, "w") as handle:
        handle.write(copy)
    print(f"floorplan fault: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Copy of a placed DEF with one floorplan fault, for the floorplan check to catch."""

import argparse
import re
import sys


def crowd_ports(text, units, layer, pitch):
    """Move the second north port on a layer one track east of the first."""
    top = int(re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text).group(1))
    pins = text.index("\nPINS ")
    end = text.index("\nEND PINS", pins)
    pattern = re.compile(r"- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER "
                         + re.escape(layer) + r" \( \S+ \S+ \) \( \S+ (\S+) \)\s+\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) \w+ ;")
    north = [match for match in pattern.finditer(text, pins, end) if int(match.group(4)) + int(match.group(2)) == top]
    if len(north) < 2:
        raise SystemExit(f"floorplan fault: fewer than two north ports on {layer}")
    north.sort(key=lambda match: int(match.group(3)))
    first, second = north[0], north[1]
    moved = int(first.group(3)) + round(pitch * units)
    print(f"floorplan fault: {second.group(1)} moved to {moved / units:.3f} um, one {layer} track from {first.group(1)}")
    return text[:second.start(3)] + str(moved) + text[second.end(3):]


def pin_port(text, name):
    """Find a pin's port in the PINS section: its layer, rectangle and place."""
    pins = text.index("\nPINS ")
    end = text.index("\nEND PINS", pins)
    pattern = re.compile(r"- " + re.escape(name) + r" \+ NET .*?\+ PORT\s+(\+ LAYER (\w+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)"
                         r"\s+\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) \w+) ;", re.S)
    match = pattern.search(text, pins, end)
    if not match:
        raise SystemExit(f"floorplan fault: no placed pin {name}")
    return match


def swap_pins(text, first, second):
    """Swap the layers and places of two pins."""
    print(f"floorplan fault: {first} and {second} swap their places")
    return swap_matches(text, pin_port(text, first), pin_port(text, second))


def swap_matches(text, one, other):
    """Exchange the first groups of two matches in the text."""
    spans = sorted([(one.start(1), one.end(1), other.group(1)), (other.start(1), other.end(1), one.group(1))],
                   reverse=True)
    for start, end, replacement in spans:
        text = text[:start] + replacement + text[end:]
    return text


def change_clock_pin(text, units, layer=None, width=None, shift=None):
    """Put the clk pin on another layer, give it another width or move it along its edge."""
    match = pin_port(text, "clk")
    port = match.group(1)
    if layer:
        port = port.replace(f"+ LAYER {match.group(2)} ", f"+ LAYER {layer} ", 1)
        print(f"floorplan fault: clk moved from {match.group(2)} to {layer}")
    if width:
        half = round(width * units / 2)
        port = port.replace(f"( {match.group(3)} {match.group(4)} ) ( {match.group(5)} {match.group(6)} )",
                            f"( {-half} {match.group(4)} ) ( {half} {match.group(6)} )", 1)
        print(f"floorplan fault: clk narrowed to {width:.3f} um")
    if shift:
        x = int(match.group(7)) + round(shift * units)
        port = port.replace(f"( {match.group(7)} {match.group(8)} )", f"( {x} {match.group(8)} )", 1)
        print(f"floorplan fault: clk moved {shift:+.3f} um along its edge, to {x / units:.3f} um")
    return text[:match.start(1)] + port + text[match.end(1):]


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


def component_place(text, name):
    """Find a component's place and orientation in the COMPONENTS section."""
    pattern = re.compile(r"^\s*- " + re.escape(name) + r" \S+ \+ (?:FIXED|PLACED|FIRM) (\( (-?\d+) (-?\d+) \) (\w+)) ;", re.M)
    match = pattern.search(text, text.index("\nCOMPONENTS "))
    if not match:
        raise SystemExit(f"floorplan fault: no placed component {name}")
    return match


def rotate_array(text, name):
    """Turn a mirrored array back to R0, or an unmirrored one to MY, in place."""
    match = component_place(text, name)
    turned = {"FN": "N", "N": "FN"}.get(match.group(4))
    if not turned:
        raise SystemExit(f"floorplan fault: {name} is {match.group(4)}, neither N nor FN")
    print(f"floorplan fault: {name} turned from {match.group(4)} to {turned}")
    return text[:match.start(4)] + turned + text[match.end(4):]


def move_array(text, units, name, shift):
    """Move an array north by a distance in um."""
    match = component_place(text, name)
    y = int(match.group(3)) + round(shift * units)
    print(f"floorplan fault: {name} moved {shift:+.3f} um, to y {y / units:.3f} um")
    return text[:match.start(3)] + str(y) + text[match.end(3):]


def swap_arrays(text, first, second):
    """Swap the places and orientations of two arrays."""
    print(f"floorplan fault: {first} and {second} swap their places")
    return swap_matches(text, component_place(text, first), component_place(text, second))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--fault", required=True,
                        choices=["crowded-ports", "strap-in-keepout", "swapped-bits", "foreign-pin", "clock-on-m3",
                                 "clock-at-minimum-width", "clock-off-trunk", "rotated-array", "array-off-tracks",
                                 "bank-across-columns"])
    parser.add_argument("--layer", default="M5")
    parser.add_argument("--pitch", type=float, default=0.048, help="the layer's track pitch in um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if arguments.fault == "crowded-ports":
        copy = crowd_ports(text, units, arguments.layer, arguments.pitch)
    elif arguments.fault == "strap-in-keepout":
        copy = strap_into_keepout(text, units)
    elif arguments.fault == "swapped-bits":
        copy = swap_pins(text, "ray0_data[10]", "ray0_data[11]")
    elif arguments.fault == "foreign-pin":
        copy = swap_pins(text, "rst_n", "ray2_data[20]")
    elif arguments.fault == "clock-on-m3":
        copy = change_clock_pin(text, units, layer="M3")
    elif arguments.fault == "clock-at-minimum-width":
        copy = change_clock_pin(text, units, width=0.032)
    elif arguments.fault == "rotated-array":
        copy = rotate_array(text, "u_line_buffer.u_bank_p1_b2.u_memory_lo")
    elif arguments.fault == "array-off-tracks":
        copy = move_array(text, units, "u_line_buffer.u_bank_p0_b1.u_memory_lo", arguments.pitch / 2)
    elif arguments.fault == "bank-across-columns":
        copy = swap_arrays(text, "u_line_buffer.u_bank_p0_b1.u_memory_hi", "u_line_buffer.u_bank_p0_b2.u_memory_hi")
    else:
        copy = change_clock_pin(text, units, shift=-2.0)
    with open(arguments.out, "w") as handle:
        handle.write(copy)
    print(f"floorplan fault: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

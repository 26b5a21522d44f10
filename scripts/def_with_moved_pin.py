#!/usr/bin/env python3
"""Copy of a DEF with one instance pin moved onto another net."""

import argparse
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pin", required=True, help="INSTANCE/PIN to move")
    parser.add_argument("--onto", required=True, help="net name, or INSTANCE/PIN whose net it joins")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def fail(text):
    print(f"def with moved pin: {text}")
    sys.exit(1)


def main():
    arguments = parse_arguments()
    instance, _, pin = arguments.pin.rpartition("/")
    with open(arguments.def_path) as handle:
        lines = handle.readlines()

    # Find each net's first line and the nets of both pins
    # A net names each pin as ( instance pin ) and may run over several lines.
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    onto_instance, slash, onto_pin = arguments.onto.rpartition("/")
    heads = {}
    source = None
    target = None
    inside = False
    net = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        words = line.split()
        if len(words) > 1 and words[0] == "-":
            net = words[1]
            heads[unescape(net)] = number
        for name, pin_name in connection.findall(line.split("+", 1)[0]):
            if unescape(name) == instance and pin_name == pin:
                source = (net, number, name)
            if slash and unescape(name) == onto_instance and pin_name == onto_pin:
                target = net
    if not slash:
        target = lines[heads[arguments.onto]].split()[1] if arguments.onto in heads else None
    if source is None:
        fail(f"{arguments.pin} is on no net of {arguments.def_path}")
    if target is None:
        fail(f"no net {arguments.onto} in {arguments.def_path}")
    if target == source[0]:
        fail(f"{arguments.pin} is already on {unescape(target)}")

    # Take the pin off its net and add it after the name of the other
    net, number, name = source
    token = re.compile(rf"\(\s*{re.escape(name)}\s+{re.escape(pin)}\s*\)\s?")
    lines[number] = token.sub("", lines[number], count=1)
    head = heads[unescape(target)]
    lines[head] = re.sub(r"^(\s*-\s+\S+)", lambda match: f"{match.group(1)} ( {name} {pin} )", lines[head], count=1)
    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    print(f"def with moved pin: {arguments.pin} from {unescape(net)} to {unescape(target)}, in {arguments.out}")


if __name__ == "__main__":
    main()

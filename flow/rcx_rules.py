#!/usr/bin/env python3
"""OpenRCX rules of the kit with every capacitance scaled, for a corner."""

import argparse
import os
import sys


def scale_rules(lines, factor):
    scaled = []
    table = ""
    for line in lines:
        words = line.split()
        if len(words) >= 3 and words[0] == "Metal" and words[1].isdigit():
            table = words[2]
        elif words[:1] == ["END"] and words[1:2] == ["DensityModel"]:
            table = ""

        # Rows are spacing, coupling, fringe and resistance. The resistance
        # tables hold two spacings in front, so they are left alone.
        if len(words) == 4 and table not in ("", "RESOVER") and all(is_number(word) for word in words):
            spacing, coupling, fringe, resistance = words
            line = f"{spacing} {float(coupling) * factor:g} {float(fringe) * factor:g} {resistance}\n"
        scaled.append(line)
    return scaled


def is_number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scale", type=float, required=True, help="factor on coupling and fringe capacitance")
    parser.add_argument("--output", required=True)
    parser.add_argument("--rules", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"))
    arguments = parser.parse_args()

    with open(arguments.rules) as source:
        lines = source.readlines()
    if not lines or not lines[0].startswith("Extraction Rules for OpenRCX"):
        sys.exit(f"{arguments.rules}: not an OpenRCX rules file")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output + ".tmp", "w") as target:
        target.writelines(scale_rules(lines, arguments.scale))
    os.replace(arguments.output + ".tmp", arguments.output)
    print(arguments.output)


if __name__ == "__main__":
    main()

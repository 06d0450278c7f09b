#!/usr/bin/env python3
"""Spoiled copy of a level's hand-off views for the read-back test"""

import argparse
import os
import shutil
import sys


def rename_lef_pin(path, level):
    """Renames the first signal pin of the level's macro."""
    with open(path) as handle:
        lines = handle.readlines()
    macro = False
    pin = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1:2] == [level]
        elif macro and words[:1] == ["PIN"]:
            pin, start = words[1], number
        elif pin and words[:2] == ["USE", "SIGNAL"]:
            break
        elif pin and words[:2] == ["END", pin]:
            pin = None
    else:
        sys.exit(f"spoil: no signal pin of {level} in {path}")
    for number in range(start, len(lines)):
        words = lines[number].split()
        if words[:2] in (["PIN", pin], ["END", pin]):
            lines[number] = lines[number].replace(pin, pin + "_spoiled")
        if words[:2] == ["END", pin]:
            break
    with open(path, "w") as handle:
        handle.writelines(lines)
    return f"LEF pin {pin} renamed to {pin}_spoiled"


def drop_spef_net(path):
    """Drops the first net with both a driver and a load."""
    with open(path) as handle:
        lines = handle.readlines()
    start = None
    directions = set()
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start, directions = number, set()
        elif start is not None and line.startswith("*I "):
            directions.add(line.split()[2])
        elif start is not None and line.startswith("*END"):
            if {"I", "O"} <= directions:
                net = lines[start].split()[1]
                break
            start = None
    else:
        sys.exit(f"spoil: no net with a driver and a load in {path}")
    for line in lines:
        if line.startswith(net + " "):
            net = f"{net} ({line.split()[1]})"
            break
    with open(path, "w") as handle:
        handle.writelines(lines[:start] + lines[number + 1:])
    return f"SPEF net {net} dropped from {os.path.basename(path)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spoil", choices=["lef_pin", "spef_net"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Links to the views, and a copy of the one that is spoiled
    shutil.rmtree(arguments.out, ignore_errors=True)
    os.makedirs(arguments.out)
    for name in os.listdir(arguments.views):
        os.symlink(os.path.abspath(os.path.join(arguments.views, name)), os.path.join(arguments.out, name))
    spoiled = {"lef_pin": f"{arguments.level}.lef", "spef_net": f"{arguments.level}_slow.spef"}[arguments.spoil]
    path = os.path.join(arguments.out, spoiled)
    os.unlink(path)
    shutil.copyfile(os.path.join(arguments.views, spoiled), path)

    if arguments.spoil == "lef_pin":
        print(f"spoiled: {rename_lef_pin(path, arguments.level)}")
    else:
        print(f"spoiled: {drop_spef_net(path)}")


if __name__ == "__main__":
    main()

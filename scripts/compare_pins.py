#!/usr/bin/env python3
"""Compares the pins of the base outline with those of the reduced outline (scripts/pin_file.tcl files)."""
import argparse
import fnmatch
import sys
from decimal import Decimal, InvalidOperation

EDGES = ("south", "north", "west", "east", "notch_west", "notch_south")
DIRECTIONS = ("input", "output", "inout")


class PinFileError(Exception):
    pass


def numbers(fields, path, number):
    try:
        return [Decimal(field) for field in fields]
    except InvalidOperation:
        raise PinFileError(f"{path}:{number}: '{' '.join(fields)}' are not all numbers") from None


def read_pin_file(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise PinFileError(f"cannot read {path}: {error.strerror}") from None

    die = None
    notch = None
    pins = {}
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        kind = fields[0] if fields else ""
        if kind in ("die", "notch") and len(fields) == 5:
            box = numbers(fields[1:], path, number)
            if (kind == "die" and die) or (kind == "notch" and notch):
                raise PinFileError(f"{path}:{number}: a second {kind} line")
            if kind == "die":
                die = box
            else:
                notch = box
        elif kind == "pin" and len(fields) == 12:
            name, direction, layer = fields[1:4]
            x, y, x0, y0, x1, y1 = numbers(fields[4:10], path, number)
            edge, order = fields[10:12]
            if direction not in DIRECTIONS or edge not in EDGES or not order.isdigit() \
                    or not layer.startswith("M") or not layer[1:].isdigit():
                raise PinFileError(f"{path}:{number}: cannot read '{line}'")
            if x0 >= x1 or y0 >= y1 or x * 2 != x0 + x1 or y * 2 != y0 + y1:
                raise PinFileError(f"{path}:{number}: {name}'s centre {x} {y} is not that of its shape")
            if name in pins:
                raise PinFileError(f"{path}:{number}: {name} is listed twice")
            pins[name] = {"direction": direction, "layer": layer, "centre": (x, y),
                          "box": (x0, y0, x1, y1), "edge": edge, "order": int(order)}
        else:
            raise PinFileError(f"{path}:{number}: cannot read '{line}'")
    if die is None:
        raise PinFileError(f"{path}: no die line")
    if not pins:
        raise PinFileError(f"{path}: no pins")

    # Each edge's orders are distinct and rise from its west or south end
    for edge in EDGES:
        on_edge = sorted((pin["order"], name) for name, pin in pins.items() if pin["edge"] == edge)
        orders = [order for order, _ in on_edge]
        if len(set(orders)) != len(orders):
            raise PinFileError(f"{path}: two pins share an order on {edge}")
        axis = 1 if edge in ("west", "east", "notch_west") else 0
        along = [pins[name]["centre"][axis] for _, name in on_edge]
        if along != sorted(along):
            raise PinFileError(f"{path}: the orders on {edge} do not follow the pins' positions")
    return die, notch, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="pin file of the base outline")
    parser.add_argument("reduced", help="pin file of the reduced outline")
    parser.add_argument("--movable", action="append", default=None, metavar="PATTERN",
                        help="pins that may move besides the notch's pins in the strip (default iq_*)")
    args = parser.parse_args()
    movable = args.movable or ["iq_*"]

    try:
        base_die, _, base = read_pin_file(args.base)
        reduced_die, _, reduced = read_pin_file(args.reduced)
    except PinFileError as error:
        print(f"FAIL {error}")
        return 1

    # The strip is the part of the base outline east of the reduced outline's east edge
    strip_x = reduced_die[2]
    if base_die[:2] != reduced_die[:2] or strip_x > base_die[2]:
        print(f"FAIL the reduced die {' '.join(map(str, reduced_die))} does not start where the base's does "
              f"or is wider than it")
        return 1

    failures = []
    moved = []
    for name in sorted(set(base) - set(reduced)):
        failures.append(f"pin {name} is missing from {args.reduced}")
    for name in sorted(set(reduced) - set(base)):
        failures.append(f"pin {name} is missing from {args.base}")

    for name in sorted(set(base) & set(reduced)):
        old = base[name]
        new = reduced[name]
        in_strip = old["edge"].startswith("notch_") and old["box"][2] > strip_x
        may_move = in_strip or any(fnmatch.fnmatchcase(name, pattern) for pattern in movable)
        if old["direction"] != new["direction"]:
            failures.append(f"pin {name} is an {old['direction']} in the base and an {new['direction']} here")
        shifted = old["box"] != new["box"]
        if shifted:
            dx = new["centre"][0] - old["centre"][0]
            dy = new["centre"][1] - old["centre"][1]
            moved.append(f"{name} {old['edge']} {old['order']}: {dx:+.4f} {dy:+.4f} um"
                         f"{'' if may_move else ' (may not move)'}")
        if not may_move:
            if shifted:
                failures.append(f"pin {name} moved from {' '.join(map(str, old['box']))} "
                                f"to {' '.join(map(str, new['box']))}")
            if old["layer"] != new["layer"]:
                failures.append(f"pin {name} moved from {old['layer']} to {new['layer']}")
        elif shifted:
            if (old["edge"], old["order"]) != (new["edge"], new["order"]):
                failures.append(f"pin {name} moved from {old['edge']} {old['order']} "
                                f"to {new['edge']} {new['order']} along its edge")
            if old["layer"] != new["layer"]:
                failures.append(f"pin {name} moved from {old['layer']} to {new['layer']}")
            old_size = (old["box"][2] - old["box"][0], old["box"][3] - old["box"][1])
            new_size = (new["box"][2] - new["box"][0], new["box"][3] - new["box"][1])
            if old_size != new_size:
                failures.append(f"pin {name}'s shape changed from {old_size[0]} x {old_size[1]} "
                                f"to {new_size[0]} x {new_size[1]} um")

    for line in moved:
        print(f"moved {line}")
    for line in failures:
        print(f"FAIL {line}")
    print(f"compare_pins: {len(base)} pins in the base, {len(reduced)} in the reduced outline, "
          f"{len(moved)} moved, {len(failures)} failures (strip from x = {strip_x} um)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

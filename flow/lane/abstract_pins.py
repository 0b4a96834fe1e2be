#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# abstract_pins.py : pin wires of the lane abstract
# ---------------------------------------------------------------------------
"""Move each signal pin's own wire from the abstract's obstructions into the pin.

The abstract gives a pin as its boundary stub and keeps the same stub, and
the wire that continues from it, as obstructions of no net. A top wire
that ends on the stub then meets an obstruction at its line end, which the
top's checker counts as an end-of-line keep-out marker although the layout
has one wire there. Shapes on the pin's layer that touch the stub, and
those that touch them in turn, belong to the pin's net, since two nets'
shapes on one layer never touch. They are written as part of the pin.

The abstract holds no cuts, so a top via dropped onto a pin could stand
next to the partition's own via on the same wire, and did so 79 times in
the sampled windows of the sign-off DRC. The metal layers below and above
each signal pin are closed over its shapes, so that no via fits onto the
pin and top wires enter it on its own layer. The router dropped vias onto
pins through obstructions on the cut layers themselves.
"""

import argparse
import re
import sys
from collections import defaultdict

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$")
USE = re.compile(r"^\s*USE\s+(\S+)\s*;\s*$")

# A wire of the lane is at most this wide; wider shapes are straps, macro
# pins or the closed inside of the abstract, and never part of a signal pin.
MAX_WIRE_WIDTH = 0.1
BUCKET = 2.0


def touches(a, b):
    """True where two rectangles overlap or share an edge of positive length."""
    x_overlap = min(a[2], b[2]) - max(a[0], b[0])
    y_overlap = min(a[3], b[3]) - max(a[1], b[1])
    if x_overlap < 0 or y_overlap < 0:
        return False
    return x_overlap > 0 or y_overlap > 0


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def buckets(rect):
    for bx in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
        for by in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
            yield bx, by


def parse(lines):
    """Return the pins' shapes and the obstruction shapes with their line numbers."""
    pins = {}
    obstructions = []
    pin = None
    use = None
    layer = None
    in_obs = False
    for number, line in enumerate(lines):
        if m := PIN.match(line):
            pin, use, layer = m.group(1), None, None
            pins[pin] = {"name": pin, "use": None, "shapes": [], "end": None}
            continue
        if pin is not None:
            if m := USE.match(line):
                pins[pin]["use"] = m.group(1)
            elif m := LAYER.match(line):
                layer = m.group(1)
            elif m := RECT.match(line):
                pins[pin]["shapes"].append((layer, tuple(float(v) for v in m.group(2, 3, 4, 5)), number))
            elif line.strip() == "END":
                pins[pin]["end"] = number
            elif line.strip() == f"END {pin}":
                pin = None
            continue
        if line.strip() == "OBS":
            in_obs = True
            continue
        if in_obs:
            if m := LAYER.match(line):
                layer = m.group(1)
            elif m := RECT.match(line):
                obstructions.append((layer, tuple(float(v) for v in m.group(2, 3, 4, 5)), number))
            elif line.strip() == "END":
                in_obs = False
    return pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.source).read().splitlines()
    pins, obstructions = parse(lines)
    if not pins or not obstructions:
        sys.exit(f"abstract_pins: {args.source} has {len(pins)} pins and {len(obstructions)} obstructions")
    for name, pin in pins.items():
        if pin["end"] is None:
            sys.exit(f"abstract_pins: pin {name} has no port end")

    # Index of wire-like obstructions by layer and bucket
    index = defaultdict(list)
    for position, (layer, rect, number) in enumerate(obstructions):
        if min(rect[2] - rect[0], rect[3] - rect[1]) > MAX_WIRE_WIDTH:
            continue
        for key in buckets(rect):
            index[(layer, key)].append(position)

    owner = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, rect, _ in pin["shapes"]:
            stack = [rect]
            while stack:
                shape = stack.pop()
                for key in buckets(shape):
                    for position in index[(layer, key)]:
                        other = obstructions[position][1]
                        if not touches(shape, other):
                            continue
                        if position in owner:
                            if owner[position] != name:
                                sys.exit(f"abstract_pins: {layer} {other} joins pins {owner[position]} and {name}")
                            continue
                        owner[position] = name
                        stack.append(other)

    # Shapes that touch two pins would join two nets
    for position, name in owner.items():
        layer, rect, _ = obstructions[position]
        for other_name, other in pins.items():
            if other_name == name or other["use"] in ("POWER", "GROUND"):
                continue
            for other_layer, other_rect, _ in other["shapes"]:
                if other_layer == layer and touches(rect, other_rect):
                    sys.exit(f"abstract_pins: {layer} {rect} touches pins {name} and {other_name}")

    moved = defaultdict(list)
    dropped = set()
    for position, name in owner.items():
        layer, rect, number = obstructions[position]
        dropped.add(number)
        if any(layer == pin_layer and contains(pin_rect, rect) for pin_layer, pin_rect, _ in pins[name]["shapes"]):
            continue
        moved[name].append((layer, rect))

    # The port's shapes are written layer by layer after its own
    insert = {}
    for name, shapes in moved.items():
        text = []
        for layer in sorted({layer for layer, _ in shapes}):
            text.append(f"      LAYER {layer} ;")
            for shape_layer, rect in shapes:
                if shape_layer == layer:
                    text.append("        RECT  " + " ".join(f"{value:g}" for value in rect) + " ;")
        insert[pins[name]["end"]] = text

    # Obstructions on the neighbouring metal layers over every signal pin,
    # written at the end of OBS
    cuts = []
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shapes = [(layer, rect) for layer, rect, _ in pin["shapes"]] + moved.get(pin["name"], [])
        for layer, rect in shapes:
            match = re.fullmatch(r"M(\d+)", layer or "")
            if not match:
                sys.exit(f"abstract_pins: pin {pin['name']} on layer {layer}")
            level = int(match.group(1))
            for neighbour in (f"M{level - 1}", f"M{level + 1}"):
                if neighbour != "M0":
                    cuts.append((neighbour, rect))
    obs_end = max(number for _, _, number in obstructions) + 1
    while lines[obs_end].strip() != "END":
        obs_end += 1
    cut_text = []
    for cut in sorted({cut for cut, _ in cuts}):
        cut_text.append(f"    LAYER {cut} ;")
        for cut_layer, rect in cuts:
            if cut_layer == cut:
                cut_text.append("     RECT  " + " ".join(f"{value:g}" for value in rect) + " ;")

    with open(args.out, "w") as out:
        for number, line in enumerate(lines):
            if number in dropped:
                continue
            if number in insert:
                out.write("\n".join(insert[number]) + "\n")
            if number == obs_end:
                out.write("\n".join(cut_text) + "\n")
            out.write(line + "\n")

    extended = sum(1 for shapes in moved.values() if shapes)
    print(f"abstract_pins: {len(dropped)} obstructions taken into pins, "
          f"{extended} of {len(pins)} pins extended beyond their stub, "
          f"{len(cuts)} obstructions over them on the layers beside")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_top_floorplan.py : top floorplan against the plan's rules
# ---------------------------------------------------------------------------
import argparse
import re
import sys

# ---------------------------------------------------------------------------
# Plan rules
# ---------------------------------------------------------------------------
ASPECT = (1.0, 1.3)
CHANNEL_MAX = 12.0
BAND_MIN = 70.0
LANES = 8
TOP_SIGNAL_LAYER = 7
WEST = ("vol_", "fill_")
EAST = ("filt_", "spill_")
# Column order west to east: every column keeps its crossbar edge east.
COLUMN_ORIENT = ["N", "N", "N", "N"]
# Cells allowed in the channels: repeaters and clock buffers.
CHANNEL_CELLS = re.compile(r"^(BUF|INV|CKINV|HB|TAPCELL)")

failures = []


def fail(text):
    failures.append(text)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in block.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            components.append((name, master, int(x) / units, int(y) / units, orient))
        elif re.search(r"-\s+\S+\s+\S+", entry):
            fail("component not placed: %s" % entry.split()[1])
    pins = []
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in block.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        name = name.group(1)
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not (layer and place):
            fail("pin not placed: %s" % name)
            continue
        pins.append((name, layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units))
    blockages = []
    block = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if block:
        for entry in block.group(1).split(";"):
            if "PLACEMENT" in entry:
                box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                if box:
                    blockages.append([int(v) / units for v in box.groups()])
    return die, components, pins, blockages


def lef_size(path):
    found = re.search(r"MACRO\s+vpf_lane\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S)
    if not found:
        sys.exit("check_top_floorplan: no SIZE of vpf_lane in %s" % path)
    return float(found.group(1)), float(found.group(2))


def layer_number(name):
    found = re.match(r"M(\d+)$", name)
    return int(found.group(1)) if found else 99


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    die, components, pins, blockages = read_def(args.def_file)
    width, height = lef_size(args.lef)
    die_w, die_h = die[2] - die[0], die[3] - die[1]

    # Outline
    aspect = max(die_w, die_h) / min(die_w, die_h)
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        fail("outline %.1f x %.1f um has aspect %.3f" % (die_w, die_h, aspect))
    if height <= width:
        fail("partition %.1f x %.1f um has no vertical long edges" % (width, height))

    # Partitions: two rows of four, flush columns and rows
    lanes = [c for c in components if c[1] == "vpf_lane"]
    if len(lanes) != LANES:
        fail("%d partitions, %d expected" % (len(lanes), LANES))
        return report()
    xs = sorted({round(c[2], 3) for c in lanes})
    ys = sorted({round(c[3], 3) for c in lanes})
    if len(xs) != 4 or len(ys) != 2:
        fail("partitions stand in %d columns and %d rows, not 4 and 2" % (len(xs), len(ys)))
        return report()
    channels = [xs[k + 1] - xs[k] - width for k in range(3)] + [ys[1] - ys[0] - height]
    for k, gap in enumerate(channels):
        if not 0 < gap <= CHANNEL_MAX:
            fail("channel %d is %.3f um wide" % (k + 1, gap))
    band = ys[0] - die[1]
    if band < BAND_MIN:
        fail("band is %.3f um high" % band)
    for name, master, x, y, orient in lanes:
        column = xs.index(round(x, 3))
        if orient != COLUMN_ORIENT[column]:
            fail("%s in column %d is %s, not %s" % (name, column + 1, orient, COLUMN_ORIENT[column]))
        if x < die[0] or y < die[1] or x + width > die[2] + 1e-6 or y + height > die[3] + 1e-6:
            fail("%s lies outside the die" % name)

    # Channel keep-outs: the lower row's channels route only, while the
    # upper row's channels and the row channel keep rows for repeaters
    for k, (left, right) in enumerate(zip(xs[:-1], xs[1:])):
        for row in ys[:1]:
            box = (left + width, row, right, row + height)
            if not any(b[0] <= box[0] + 1e-3 and b[2] >= box[2] - 1e-3 and b[1] <= box[1] + 1e-3
                       and b[3] >= box[3] - 1e-3 for b in blockages):
                fail("channel %d at y %.3f um has no placement blockage" % (k + 1, row))
    for row in ys[:1]:
        margin_box = (xs[-1] + width, row, die[2], row + height)
        if margin_box[2] - margin_box[0] > CHANNEL_MAX + 1e-3 or margin_box[2] <= margin_box[0]:
            fail("east margin is %.3f um wide" % (margin_box[2] - margin_box[0]))
        elif not any(b[0] <= margin_box[0] + 1e-3 and b[2] >= margin_box[2] - 1e-3 and b[1] <= margin_box[1] + 1e-3
                     and b[3] >= margin_box[3] - 1e-3 for b in blockages):
            fail("east margin at y %.3f um has no placement blockage" % row)

    # Logic only in the band
    stray = [c for c in components if c[1] != "vpf_lane" and c[3] >= ys[0]
             and not CHANNEL_CELLS.match(c[1])]
    if stray:
        fail("%d logic cells above the band, such as %s (%s)" % (len(stray), stray[0][0], stray[0][1]))

    # Pin sides and layers
    for name, layer, x, y in pins:
        if layer_number(layer) > TOP_SIGNAL_LAYER:
            fail("pin %s on %s" % (name, layer))
        if name.startswith(WEST):
            side_ok = abs(x - die[0]) < 1.0 and y < ys[0]
        elif name.startswith(EAST):
            side_ok = abs(x - die[2]) < 1.0 and y < ys[0]
        else:
            side_ok = abs(y - die[1]) < 1.0
        if not side_ok:
            fail("pin %s at (%.3f, %.3f) is off its edge" % (name, x, y))

    # Routing layers of the flow
    settings = open(args.settings).read()
    found = re.search(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", settings)
    if not found or int(found.group(2)) != TOP_SIGNAL_LAYER:
        fail("signal routing in %s does not end on M%d" % (args.settings, TOP_SIGNAL_LAYER))

    print("check_top_floorplan: outline %.3f x %.3f um (aspect %.3f), band %.3f um, channels %s um, %d pins"
          % (die_w, die_h, aspect, band, " ".join("%.3f" % g for g in channels), len(pins)))
    return report()


def report():
    for text in failures:
        print("FAIL " + text)
    print("check_top_floorplan: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# floorplan.py : top outline, partition slots and pin places
# ---------------------------------------------------------------------------
import argparse
import math
import re
import sys

# ---------------------------------------------------------------------------
# Plan figures (um)
# ---------------------------------------------------------------------------
CHANNEL = 12.0
BAND = 100.0

# The ring's hops between upper partitions run along a north margin.
NORTH_MARGIN = 6.0

# Macro origins sit on a common multiple of the M2 to M7 pitches, so that
# partition pins land on the top's tracks in both orientations.
ORIGIN_GRID = 0.576

# The core is the die, so the outline is a whole number of sites and rows.
SITE_WIDTH, ROW_HEIGHT = 0.054, 0.270

# Partition slots: lane -> (column, row). Lanes 0 to 3 fill the west half and
# lanes 4 to 7 the east half, as the gather stages group them, and the ring
# runs between neighbours but for one hop across the centre.
SLOTS = {0: (0, 0), 1: (1, 0), 2: (1, 1), 3: (0, 1),
         4: (2, 1), 5: (3, 1), 6: (3, 0), 7: (2, 0)}

# Every column keeps its crossbar edge east, so that each column channel,
# and the east margin beside column 4, carries the crossbar wires of one
# column only. Facing pairs put four partitions' wires into one channel,
# which overflowed at its mouth (VPF Design Review, T2).
ORIENT = {0: "R0", 1: "R0", 2: "R0", 3: "R0"}

# Pin tracks: M4 runs east-west, M5 north-south.
M4_OFFSET, M4_PITCH = 0.012, 0.048
M5_OFFSET, M5_PITCH = 0.012, 0.048
SIDE_STEP = 2

# West and east pins start near the south edge, so that the top of the band
# stays clear for the crossbar wires that turn into it from the channels.
SIDE_BASE = 4.0
SOUTH_STEP = 4


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % macro, text, re.S)
    if not found:
        sys.exit("floorplan.py: no SIZE of %s in %s" % (macro, path))
    return float(found.group(1)), float(found.group(2))


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def geometry(width, height, band_height):
    column_step = snap_down(width + CHANNEL, ORIGIN_GRID)
    row_step = snap_down(height + CHANNEL, ORIGIN_GRID)
    band = snap_up(band_height, ORIGIN_GRID)
    die_w = snap_down(3 * column_step + width + CHANNEL, SITE_WIDTH)
    die_h = snap_up(band + row_step + height + NORTH_MARGIN, ROW_HEIGHT)
    slots = {}
    for lane, (column, row) in SLOTS.items():
        slots[lane] = (column * column_step, band + row * row_step, ORIENT[column])
    return {"die": (die_w, die_h), "band": band, "slots": slots,
            "channel_x": column_step - width, "channel_y": row_step - height}


def read_ports(netlist):
    text = open(netlist).read()
    header = re.search(r"module\s+vpf_top\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not header:
        sys.exit("floorplan.py: no module vpf_top in %s" % netlist)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", header.group(2), re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports[name] = ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]
            else:
                ports[name] = [name]
    return ports


def take(ports, names):
    bits = []
    for name in names:
        if name not in ports:
            sys.exit("floorplan.py: netlist has no port %s" % name)
        bits.extend(ports.pop(name))
    return bits


def side_pins(bits, x, band, step):
    pitch = M4_PITCH * step
    span = pitch * (len(bits) - 1)
    if SIDE_BASE + span > band - 2.0:
        sys.exit("floorplan.py: %d pins need %.1f um, more than the band" % (len(bits), span))
    first = snap_up(SIDE_BASE - M4_OFFSET, M4_PITCH) + M4_OFFSET
    return [(bit, "M4", x, first + k * pitch) for k, bit in enumerate(bits)]


def south_pins(bits, die_w, step):
    pitch = M5_PITCH * step
    span = pitch * (len(bits) - 1)
    first = snap_down((die_w - span) / 2 - M5_OFFSET, M5_PITCH) + M5_OFFSET
    return [(bit, "M5", first + k * pitch, 0.0) for k, bit in enumerate(bits)]


# Budgets that the neighbours see, in ps: input delay for inputs and output
# delay for outputs, against clk.
EDGE_BUDGETS = {"vol_": (450, 500), "fill_": (450, 500), "filt_": (450, 500), "spill_": (450, 500)}


def pin_table(pins, ports, path):
    groups = []
    for bit, layer, x, y in pins:
        if not bit.startswith(tuple(EDGE_BUDGETS)):
            continue
        name = bit.split("[")[0]
        index = int(bit.split("[")[1].rstrip("]")) if "[" in bit else None
        if groups and groups[-1]["name"] == name and index is not None:
            groups[-1]["last"] = (index, y)
            groups[-1]["count"] += 1
            continue
        groups.append({"name": name, "edge": "west" if x == 0.0 else "east", "layer": layer,
                       "x": x, "first": (index, y), "last": (index, y), "count": 1})
    rows = []
    for order, group in enumerate(groups, 1):
        prefix = group["name"].split("_")[0] + "_"
        direction = ports[group["name"]]
        budget = EDGE_BUDGETS[prefix][0 if direction == "input" else 1]
        bits = "%d to %d" % (group["first"][0], group["last"][0]) if group["count"] > 1 else "--"
        span = ("%.3f to %.3f" % (group["first"][1], group["last"][1]) if group["count"] > 1
                else "%.3f" % group["first"][1])
        kind = "input delay" if direction == "input" else "output delay"
        rows.append((str(order), group["edge"], "``%s``" % group["name"], direction, bits,
                     group["layer"], "%.3f" % group["x"], span, "%d ps %s" % (budget, kind)))
    head = ("Order", "Edge", "Port", "Direction", "Bits", "Layer", "x (um)", "y (um)", "Budget")
    widths = [max(len(r[k]) for r in rows + [head]) for k in range(len(head))]
    rule = "  ".join("=" * w for w in widths)
    line = lambda r: "  ".join(v.ljust(w) for v, w in zip(r, widths)).rstrip()
    with open(path, "w") as out:
        out.write(".. Written by flow/top/floorplan.py from the synthesized netlist; do not edit.\n\n")
        out.write("\n".join([rule, line(head), rule] + [line(r) for r in rows] + [rule]) + "\n")


def port_directions(netlist):
    text = open(netlist).read()
    header = re.search(r"module\s+vpf_top\s*\((.*?)\);(.*?)endmodule", text, re.S)
    directions = {}
    for direction, names in re.findall(r"^\s*(input|output)\s*(?:\[\d+:\d+\])?\s*([^;]+);", header.group(2), re.M):
        for name in names.split(","):
            directions[name.strip()] = direction
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--band", type=float, default=BAND)
    parser.add_argument("--pin-table", help="reStructuredText table of the west and east pins")
    args = parser.parse_args()

    width, height = lef_size(args.lef, "vpf_lane")
    plan = geometry(width, height, args.band)
    die_w, die_h = plan["die"]

    with open(args.geometry, "w") as out:
        out.write("# written by flow/top/floorplan.py from %s\n" % args.lef)
        out.write("set die_width     %.3f\n" % die_w)
        out.write("set die_height    %.3f\n" % die_h)
        out.write("set band_height   %.3f\n" % plan["band"])
        out.write("set lane_width    %.3f\n" % width)
        out.write("set lane_height   %.3f\n" % height)
        out.write("set lane_slots {\n")
        for lane, (x, y, orient) in sorted(plan["slots"].items()):
            out.write("  %d {%.3f %.3f %s}\n" % (lane, x, y, orient))
        out.write("}\n")

    # West edge, then east edge, each inside the band; the rest on the south edge.
    ports = read_ports(args.netlist)
    west = take(ports, ["vol_tdata", "vol_tvalid", "vol_tlast", "vol_tuser", "vol_tready",
                        "fill_tdata", "fill_tvalid", "fill_tlast", "fill_tuser", "fill_tready"])
    east = take(ports, ["filt_tdata", "filt_tvalid", "filt_tlast", "filt_tuser", "filt_tready",
                        "spill_tdata", "spill_tvalid", "spill_tlast", "spill_tuser", "spill_tready"])
    south = take(ports, ["scan_in", "scan_en", "ring_din", "ring_din_valid", "ring_rst_n", "ring_clk",
                         "clk", "rst_n", "ring_dout", "ring_dout_valid", "scan_out"])
    if ports:
        sys.exit("floorplan.py: no edge for ports %s" % ", ".join(sorted(ports)))

    pins = side_pins(west, 0.0, plan["band"], SIDE_STEP)
    pins += side_pins(east, die_w, plan["band"], SIDE_STEP)
    pins += south_pins(south, die_w, SOUTH_STEP)
    with open(args.pins, "w") as out:
        out.write("# written by flow/top/floorplan.py from %s\n" % args.netlist)
        for bit, layer, x, y in pins:
            out.write("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -force_to_die_boundary\n"
                      % (bit, layer, x, y))
    if args.pin_table:
        pin_table(pins, port_directions(args.netlist), args.pin_table)
    print("floorplan.py: die %.3f x %.3f um, channels %.3f and %.3f um, %d pins"
          % (die_w, die_h, plan["channel_x"], plan["channel_y"], len(pins)))


if __name__ == "__main__":
    main()

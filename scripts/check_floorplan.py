#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py : lane floorplan and scan targets on the placed DEF
# ---------------------------------------------------------------------------
import argparse
import re
import sys

# ===========================================================================
# Targets
# ===========================================================================
ASPECT_RANGE = (1.5, 2.0)
UTILIZATION_RANGE = (50.0, 56.0)
SLVT_SHARE_MAX = 25.0
TOP_LAYER = "M6"
SUPPLY_PIN_LAYER = "M6"
SRAM_MASTER = "fakeram_256x64"
SRAM_COUNT = 12
COLUMN_ORIENTATIONS = ["MY", "R0", "MY"]
FLUSH_TOLERANCE = 0.05
SCAN_PORTS = ["scan_en"] + [f"scan_in[{i}]" for i in range(5)] + [f"scan_out[{i}]" for i in range(5)]

SOUTH_GROUPS = [
    "bin_valid", "bin_info", "bin_data", "bin_free",
    "hdma_valid", "hdma_write", "hdma_addr", "hfill_data",
    "rst_n", "clk", "ring_rst_n", "ring_clk", "scan_en", "scan_in", "scan_out", "take_done", "lane_busy",
    "hspill_valid", "hspill_data",
    "res_req", "res_avail", "res_valid", "res_data",
]
EAST_GROUPS = [
    "xslot", "xreq_valid", "xreq_data", "xrsp_valid", "xrsp_data",
    "breq_valid", "breq_data", "brsp_valid", "brsp_data",
    "slab_hist", "slab_reads", "slab_rd_done", "slab_wr_done", "lane_id",
    "ring_din_valid", "ring_din", "ring_dout_valid", "ring_dout",
]
DEF_SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS",
                "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "STYLES", "SCANCHAINS", "PINPROPERTIES")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


# ===========================================================================
# Readers
# ===========================================================================
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def def_sections(path):
    """Yields (section, statement) with statements joined up to their ';'."""
    section = None
    statement = []
    with open(path) as design:
        for line in design:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if section is None:
                if words[0] in DEF_SECTIONS and len(words) > 1:
                    section = words[0]
                    continue
                statement.append(stripped)
                if stripped.endswith(";"):
                    yield None, " ".join(statement)
                    statement = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section.split()[0]:
                section = None
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(statement)
                statement = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "units": 1000.0, "die": None}
    for section, text in def_sections(path):
        if section not in (None, "COMPONENTS", "PINS", "NETS"):
            continue
        if section is None:
            words = text.replace(";", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                design["die"] = numbers
        elif section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*);", text)
            if not match:
                raise ValueError(f"unparsed component: {text[:80]}")
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            design["components"][name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
            }
        elif section == "PINS":
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*);", text)
            if not match:
                raise ValueError(f"unparsed pin: {text[:80]}")
            name, net, rest = match.groups()
            use = re.search(r"\+\s+USE\s+(\S+)", rest)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", rest)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            design["pins"].setdefault(name, []).append({
                "net": net,
                "use": use.group(1) if use else "SIGNAL",
                "layers": layers,
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
            })
        elif section == "NETS":
            match = re.match(r"-\s+(\S+)(.*);", text)
            if not match:
                raise ValueError(f"unparsed net: {text[:80]}")
            name, rest = match.groups()
            design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
    if design["die"] is None:
        raise ValueError("DEF has no DIEAREA")
    return design


def unescape(name):
    return name.replace("\\", "")


def bus_key(name):
    match = re.match(r"^(.*?)\[(\d+)\]$", unescape(name))
    if match:
        return match.group(1), int(match.group(2))
    return unescape(name), 0


# ===========================================================================
# Checks
# ===========================================================================
class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, ok, label, detail):
        print(f"{'PASS' if ok else 'FAIL'} {label}: {detail}")
        if not ok:
            self.failures += 1


def check_outline(checker, design, settings):
    units = design["units"]
    xs = design["die"][0::2]
    ys = design["die"][1::2]
    width = (max(xs) - min(xs)) / units
    height = (max(ys) - min(ys)) / units
    aspect = height / width
    checker.report(height > width, "outline", f"{width:.3f} x {height:.3f} um, long edges vertical")
    checker.report(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], "aspect",
                   f"{aspect:.3f} within {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
    sites = int(settings["core_sites"])
    rows = int(settings["core_rows"])
    expected = (sites * float(settings["site_width"]), rows * float(settings["row_height"]))
    checker.report(abs(width - expected[0]) < 0.001 and abs(height - expected[1]) < 0.001,
                   "outline settings", f"die {width:.3f} x {height:.3f} um against "
                   f"{expected[0]:.3f} x {expected[1]:.3f} um in the settings")
    return width, height


def check_utilization(checker, design, sizes, width, height):
    area = 0.0
    missing = set()
    for component in design["components"].values():
        master = component["master"]
        if master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        area += sizes[master][0] * sizes[master][1]
    checker.report(not missing, "cell sizes", f"{len(missing)} masters without a LEF size {sorted(missing)[:5]}")
    utilization = 100.0 * area / (width * height)
    checker.report(UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1], "utilization",
                   f"{utilization:.1f}% of the core (cells, taps and macros) within "
                   f"{UTILIZATION_RANGE[0]} to {UTILIZATION_RANGE[1]}%")


def check_macros(checker, design, sizes, settings, width, height):
    units = design["units"]
    srams = {name: component for name, component in design["components"].items()
             if component["master"] == SRAM_MASTER}
    checker.report(len(srams) == SRAM_COUNT, "sram count", f"{len(srams)} of {SRAM_COUNT}")
    sram_width, sram_height = sizes[SRAM_MASTER]
    boxes = []
    for name, component in srams.items():
        if component["x"] is None:
            checker.report(False, "sram placed", f"{unescape(name)} is unplaced")
            continue
        x = component["x"] / units
        y = component["y"] / units
        orientation = DEF_ORIENTATIONS.get(component["orient"], component["orient"])
        boxes.append((x, y, x + sram_width, y + sram_height, orientation, unescape(name)))
        checker.report(component["status"] in ("FIXED", "FIRM"), "sram fixed",
                       f"{unescape(name)} is {component['status']}")
    inside = all(0 <= box[0] and box[2] <= width + 1e-6 and 0 <= box[1] and box[3] <= height + 1e-6
                 for box in boxes)
    checker.report(inside, "srams inside die", f"{len(boxes)} macros")
    overlaps = [(a[5], b[5]) for i, a in enumerate(boxes) for b in boxes[i + 1:]
                if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6]
    checker.report(not overlaps, "srams overlap", f"{len(overlaps)} overlapping pairs {overlaps[:3]}")

    columns = sorted({round(box[0], 3) for box in boxes})
    checker.report(len(columns) == 3, "sram columns", f"{len(columns)} columns at x = {columns}")
    if len(columns) == 3:
        counts = [sum(1 for box in boxes if round(box[0], 3) == column) for column in columns]
        checker.report(counts == [4, 4, 4], "sram rows", f"{counts} macros per column")
        step = sram_height + float(settings["sram_row_gap"])
        steps = sorted({round(b[1] - a[1], 3) for column in columns
                        for a, b in zip(*[sorted((box for box in boxes if round(box[0], 3) == column),
                                                 key=lambda box: box[1])[k:] for k in (0, 1)])})
        checker.report(steps == [round(step, 3)], "sram row gap",
                       f"rows {steps} um apart, {step:.3f} um in the settings")
        channel = columns[1] - (columns[0] + sram_width)
        expected_channel = float(settings["sram_pin_channel"])
        checker.report(abs(channel - expected_channel) < 0.001, "pin channel",
                       f"{channel:.3f} um between the west columns, {expected_channel} in the settings")
        checker.report(abs(columns[2] - (columns[1] + sram_width)) < 0.001, "inner columns abut",
                       f"east column at {columns[2]:.3f} um")
        checker.report(abs(columns[0]) < FLUSH_TOLERANCE, "flush west", f"west column at {columns[0]:.3f} um")
        for column, orientation in zip(columns, COLUMN_ORIENTATIONS):
            found = sorted({box[4] for box in boxes if round(box[0], 3) == column})
            checker.report(found == [orientation], "sram orientation",
                           f"column at {column:.3f} um is {found}, expected {orientation}")
    top = max(box[3] for box in boxes) if boxes else 0.0
    checker.report(height - top < FLUSH_TOLERANCE, "flush north", f"block top {top:.3f} um, die {height:.3f} um")
    return boxes


def check_keepouts(checker, design, sizes, settings, boxes):
    units = design["units"]
    halo = float(settings["sram_halo"])
    intruders = []
    for name, component in design["components"].items():
        if component["master"] == SRAM_MASTER or component["x"] is None:
            continue
        cell_width, cell_height = sizes.get(component["master"], (0.0, 0.0))
        x = component["x"] / units
        y = component["y"] / units
        for box in boxes:
            if (x < box[2] + halo - 1e-6 and box[0] - halo + 1e-6 < x + cell_width
                    and y < box[3] + halo - 1e-6 and box[1] - halo + 1e-6 < y + cell_height):
                intruders.append(unescape(name))
                break
    checker.report(not intruders, "sram keep-out",
                   f"{len(intruders)} cells within {halo} um of an SRAM {intruders[:3]}")


def check_pins(checker, design, width):
    units = design["units"]
    signal_pins = {name: entries[0] for name, entries in design["pins"].items()
                   if entries[0]["use"] not in ("POWER", "GROUND")}
    edges = {"south": [], "east": []}
    wrong_side = []
    wrong_layer = []
    ungrouped = []
    for name, pin in signal_pins.items():
        base, bit = bus_key(name)
        if pin["x"] is None:
            wrong_side.append(unescape(name))
            continue
        x = pin["x"] / units
        y = pin["y"] / units
        if base in SOUTH_GROUPS:
            edge, layer, position, on_edge = "south", "M5", x, y < 0.5
        elif base in EAST_GROUPS:
            edge, layer, position, on_edge = "east", "M4", y, x > width - 0.5
        else:
            ungrouped.append(unescape(name))
            continue
        if not on_edge:
            wrong_side.append(unescape(name))
        if pin["layers"] != [layer]:
            wrong_layer.append(unescape(name))
        edges[edge].append((position, base, bit, unescape(name)))
    checker.report(not ungrouped, "pin groups", f"{len(ungrouped)} signal pins in no edge group {ungrouped[:3]}")
    checker.report(not wrong_side, "pin sides",
                   f"{len(signal_pins)} signal pins, {len(wrong_side)} off their edge {wrong_side[:3]}")
    checker.report(not wrong_layer, "pin layers",
                   f"{len(wrong_layer)} pins off M5 (south) or M4 (east) {wrong_layer[:3]}")
    for edge, groups in (("south", SOUTH_GROUPS), ("east", EAST_GROUPS)):
        ordered = sorted(edges[edge])
        keys = [(groups.index(base), bit) for _, base, bit, _ in ordered]
        checker.report(keys == sorted(keys), "pin order",
                       f"{len(ordered)} pins on the {edge} edge in group and bit order")
    supply = [(name, entry["layers"]) for name, entries in design["pins"].items()
              for entry in entries if entry["use"] in ("POWER", "GROUND")]
    supply_layers = sorted({layer for _, layers in supply for layer in layers})
    checker.report(bool(supply) and supply_layers == [SUPPLY_PIN_LAYER], "supply pins",
                   f"{len(supply)} supply pin shapes on {supply_layers}")
    high = [name for name, entries in design["pins"].items() for entry in entries
            for layer in entry["layers"] if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER)]
    checker.report(not high, "pin top layer", f"{len(high)} pins above {TOP_LAYER}")


def check_routing_layers(checker, settings):
    for key in ("signal_layers", "clock_layers"):
        top = settings[key].split("-")[-1]
        checker.report(LAYER_ORDER.index(top) <= LAYER_ORDER.index(TOP_LAYER), "routing layers",
                       f"{key} {settings[key]}, top layer {TOP_LAYER}")


DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                    "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def check_scan(checker, design):
    masters = [component["master"] for component in design["components"].values()]
    plain = [master for master in masters if re.match(r"^(DFF|DHL|DLL)", master)]
    scan = [master for master in masters if master.startswith("SDFH") or master.startswith("SDFL")]
    checker.report(not plain and scan, "scan flops", f"{len(scan)} scan flops, {len(plain)} plain flops or latches")
    signal_pins = {unescape(name) for name in design["pins"]}
    missing = [port for port in SCAN_PORTS if port not in signal_pins]
    checker.report(not missing, "scan ports", f"{len(SCAN_PORTS) - len(missing)} of {len(SCAN_PORTS)} {missing}")
    scan_cells = {name for name, component in design["components"].items()
                  if component["master"].startswith("SDF")}
    enabled = set()
    fed = set()
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance in scan_cells and pin == "SE" and any(
                    inst == "PIN" and unescape(port) == "scan_en" for inst, port in connections):
                enabled.add(instance)
            if instance in scan_cells and pin == "SI":
                fed.add(instance)
    buffered = {name for name in scan_cells if name not in enabled}
    # Repair buffers the enable, so each SE is traced back to the port
    # through buffers and an even number of inverters.
    if buffered:
        enabled |= trace_enable(design, buffered)
    checker.report(len(enabled) == len(scan_cells), "scan enable",
                   f"{len(enabled)} of {len(scan_cells)} scan flops reach scan_en")
    checker.report(len(fed) == len(scan_cells), "scan inputs", f"{len(fed)} of {len(scan_cells)} SI pins connected")
    print("SKIP chains: the chains are stitched after global placement, a later step; "
          "chain order and length are not checked here")


def trace_enable(design, cells):
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if pin in ("Y",):
                drivers[net] = instance
    net_of = {}
    inputs_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of.setdefault((instance, pin), net)
            if pin == "A":
                inputs_of[instance] = net
    port_nets = {net for net, connections in design["nets"].items()
                 if any(inst == "PIN" and unescape(port) == "scan_en" for inst, port in connections)}
    reached = set()
    for cell in cells:
        net = net_of.get((cell, "SE"))
        inversions = 0
        for _ in range(64):
            if net is None or net in port_nets:
                break
            driver = drivers.get(net)
            master = design["components"].get(driver, {}).get("master", "")
            if master.startswith("INV") or master.startswith("CKINV"):
                inversions += 1
            elif not (master.startswith("BUF") or master.startswith("HB")):
                net = None
                break
            net = inputs_of.get(driver)
        if net in port_nets and inversions % 2 == 0:
            reached.add(cell)
    return reached


def check_slvt(checker, design):
    cells = [component["master"] for component in design["components"].values()
             if component["master"] != SRAM_MASTER and not component["master"].startswith("TAPCELL")]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / max(len(cells), 1)
    checker.report(share <= SLVT_SHARE_MAX, "slvt", f"{slvt} of {len(cells)} cells, {share:.1f}% "
                   f"at most {SLVT_SHARE_MAX}%")


# ===========================================================================
# Main
# ===========================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    checker = Checker()
    sizes = read_lef_sizes(args.lef)
    settings = read_config(args.config)
    design = read_def(args.def_path)
    checker.report(SRAM_MASTER in sizes, "sram view", f"{SRAM_MASTER} in the LEF files")

    width, height = check_outline(checker, design, settings)
    check_utilization(checker, design, sizes, width, height)
    boxes = check_macros(checker, design, sizes, settings, width, height)
    check_keepouts(checker, design, sizes, settings, boxes)
    check_pins(checker, design, width)
    check_routing_layers(checker, settings)
    check_scan(checker, design)
    check_slvt(checker, design)

    print(f"{checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# idle_power.py : idle against workload standard-cell power
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from collections import Counter  # noqa: E402
from scan_shift import BUFFER_CELL, CLOCK_GATE_CELL, INVERTER_CELL, Netlist  # noqa: E402

IDLE_RATIO_MAX = 15.0
ANNOTATED_MIN = 95.0
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")
ALL_GROUPS = STANDARD_GROUPS + ("Macro", "Pad")
MACRO = re.compile(r"^fakeram")


# ===========================================================================
# Activity window
# ===========================================================================
def window(log_path, first_beat, last_beat):
    """Times of two input beats that the workload run printed."""
    times = {}
    for line in Path(log_path).read_text(errors="replace").splitlines():
        match = re.fullmatch(r"ACTIVITY vol beat (\d+) at (\d+) ps", line.strip())
        if match:
            times[int(match.group(1))] = int(match.group(2))
    missing = [beat for beat in (first_beat, last_beat) if beat not in times]
    if missing:
        raise ValueError(f"{log_path}: no time for vol beat {missing[0]}")
    if times[last_beat] <= times[first_beat]:
        raise ValueError(f"{log_path}: the window is empty")
    return times[first_beat], times[last_beat]


# ===========================================================================
# Net activity to pin activity
# ===========================================================================
# The simulator writes the toggles of every net of the lane. OpenROAD
# annotates pins of instances, so each net's figures are copied to the pins
# that it joins.
SAIF_NET = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\)(?: \(TC \d+\))?(?: \(IG \d+\))?)\)$")


# Brackets are escaped as the simulator writes them. OpenROAD's reader
# keeps other escapes in the name, so dots and dollars stay bare.
def saif_escape(name):
    return re.sub(r"([\[\]/()\\ ])", r"\\\1", name)


def bus_bits(net):
    if net.startswith("{"):
        return [bit.strip() for bit in net.strip("{} ").split(",")]
    return [net]


def pin_saif(netlist_path, saif_path, scope, out_path, duration=None):
    netlist = Netlist(netlist_path)
    activity = {}
    header = []
    nets_seen = 0
    with open(saif_path) as saif:
        for line in saif:
            line = line.strip()
            if line.startswith("(INSTANCE"):
                break
            header.append(line)
        depth = 0
        for line in saif:
            line = line.strip()
            if line.startswith("(INSTANCE") or line == "(NET":
                depth += 1
                continue
            if line == ")":
                depth -= 1
                continue
            match = SAIF_NET.match(line)
            if not match:
                raise ValueError(f"{saif_path}: unread line: {line[:80]}")
            activity[match.group(1).replace("\\", "")] = match.group(2)
            nets_seen += 1
    durations = [int(line.split()[1].rstrip(")")) for line in header if line.startswith("(DURATION")]
    scales = [re.fullmatch(r"\(TIMESCALE (\d+) (fs|ps|ns)\)", line) for line in header if line.startswith("(TIMESCALE")]
    if not durations or durations[0] <= 0:
        raise ValueError(f"{saif_path}: no DURATION")
    if not scales or not scales[0]:
        raise ValueError(f"{saif_path}: no TIMESCALE that is read")
    tick_ps = int(scales[0].group(1)) * {"fs": 0.001, "ps": 1.0, "ns": 1000.0}[scales[0].group(2)]
    duration_ps = durations[0] * tick_ps
    if duration and abs(duration_ps - duration) > 1000:
        raise ValueError(f"{saif_path}: DURATION {duration_ps:.0f} ps, where the window is {duration} ps")

    # Pins of every cell by net
    cell_entries = []
    pins_total = 0
    pins_found = 0
    for name, (master, pins) in netlist.cells.items():
        entries = []
        for pin, net in pins.items():
            bits = bus_bits(net)
            names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
            for pin_name, bit in zip(names, bits):
                if not bit or "'" in bit:
                    continue
                pins_total += 1
                figures = activity.get(bit)
                if figures:
                    pins_found += 1
                    entries.append(f"({saif_escape(pin_name)} {figures})")
        if entries:
            cell_entries.append((name.lstrip("\\"), entries))

    ports = []
    for name, (direction, width) in netlist.ports.items():
        bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
        for bit in bits:
            if bit in activity:
                ports.append(f"({saif_escape(bit)} {activity[bit]})")

    with open(out_path, "w") as out:
        out.write("\n".join(header) + "\n")
        levels = scope.split("/")
        for level in levels:
            out.write(f"(INSTANCE {saif_escape(level)}\n")
        out.write("(NET\n" + "\n".join(ports) + "\n)\n")
        for name, entries in cell_entries:
            out.write(f"(INSTANCE {saif_escape(name)}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")
        out.write(")\n" * len(levels))
        out.write(")\n")
    return nets_seen, pins_found, pins_total


# ===========================================================================
# Clock gating census
# ===========================================================================
# Flops behind a closed clock gate draw no clock power when idle. Those on
# an ungated branch do, so they are counted by clock port and by unit.
def gating_census(netlist_path):
    netlist = Netlist(netlist_path)
    cache = {}

    def branch(net):
        seen = []
        while True:
            if net in cache:
                result = cache[net]
                break
            seen.append(net)
            source = netlist.driver(net)
            if source is None or source[0] == "port":
                result = (source[1] if source else "?", False)
                break
            master, pins = netlist.cells[source[1]]
            if CLOCK_GATE_CELL.match(master):
                result = (branch(pins.get("CLK"))[0], True)
                break
            if not (BUFFER_CELL.match(master) or INVERTER_CELL.match(master)):
                result = ("?", False)
                break
            net = pins.get("A")
        for name in seen:
            cache[name] = result
        return result

    ports = Counter()
    units = Counter()
    for name, (master, pins) in netlist.cells.items():
        if "CLK" not in pins or CLOCK_GATE_CELL.match(master) or MACRO.match(master):
            continue
        port, gated = branch(pins["CLK"])
        ports[(port, gated)] += 1
        if not gated:
            units[(port, re.split(r"[.$\[]", name.lstrip("\\"))[0])] += 1
    return ports, units


# ===========================================================================
# Power reports
# ===========================================================================
def read_power(path):
    """Internal, switching, leakage and total power of each group, in watts."""
    groups = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] in ALL_GROUPS + ("Total",) and len(words) >= 5:
            try:
                groups[words[0]] = [float(value) for value in words[1:5]]
            except ValueError as error:
                raise ValueError(f"{path}: unread line: {line}") from error
    missing = [group for group in ALL_GROUPS + ("Total",) if group not in groups]
    if missing:
        raise ValueError(f"{path}: no row for {missing[0]}")
    return groups


def read_annotation(path):
    """Share of pins whose activity came from the simulation, in percent."""
    text = Path(path).read_text()
    annotated = re.search(r"^saif\s+(\d+)", text, flags=re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, flags=re.M)
    if not annotated or not unannotated:
        raise ValueError(f"{path}: no annotation counts")
    count = int(annotated.group(1))
    return 100.0 * count / max(count + int(unannotated.group(1)), 1), count


def standard_cells(groups):
    return [sum(groups[group][column] for group in STANDARD_GROUPS) for column in range(4)]


def report(workload_dir, idle_dir, limit, netlist_path=None):
    workload = read_power(Path(workload_dir) / "power.rpt")
    idle = read_power(Path(idle_dir) / "power.rpt")
    problems = []
    for name, folder in (("workload", workload_dir), ("idle", idle_dir)):
        share, count = read_annotation(Path(folder) / "annotation.rpt")
        print(f"{name}: {count} pins annotated from the simulation, {share:.1f}%")
        if share < ANNOTATED_MIN:
            problems.append(f"{name}: only {share:.1f}% of pins annotated (at least {ANNOTATED_MIN:g}%)")

    def milliwatts(value):
        return f"{value * 1e3:10.4f}"

    print()
    print(f"{'mW':<16}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}   case")
    for name, groups in (("workload", workload), ("idle", idle)):
        for group in STANDARD_GROUPS + ("Macro",):
            print(f"{group:<16}" + "".join(milliwatts(value) for value in groups[group]) + f"   {name}")
        print(f"{'standard cells':<16}" + "".join(milliwatts(value) for value in standard_cells(groups))
              + f"   {name}")
        print()

    workload_total = standard_cells(workload)[3]
    idle_total = standard_cells(idle)[3]
    idle_leakage = standard_cells(idle)[2]
    if workload_total <= 0.0:
        problems.append("the workload's standard-cell power is zero")
        workload_total = float("nan")
    ratio = 100.0 * idle_total / workload_total
    stopped = 100.0 * idle_leakage / workload_total
    print(f"standard cells, workload             {workload_total * 1e3:8.4f} mW")
    print(f"standard cells, idle, clock running  {idle_total * 1e3:8.4f} mW  {ratio:6.2f}% of workload")
    print(f"standard cells, idle, clock stopped  {idle_leakage * 1e3:8.4f} mW  {stopped:6.2f}% of workload"
          f" (leakage only)")

    # What the idle power is spent on
    shares = sorted(((idle[group][3], group) for group in STANDARD_GROUPS), reverse=True)
    print("idle power by group: " + ", ".join(f"{group} {100.0 * value / idle_total:.0f}%"
                                              for value, group in shares))
    if netlist_path:
        ports, units = gating_census(netlist_path)
        print("flops by clock branch: " + ", ".join(
            f"{port} {'gated' if gated else 'ungated'} {number}" for (port, gated), number in sorted(ports.items())))
        print("ungated flops by unit: " + ", ".join(f"{unit} ({port}) {number}"
                                                    for (port, unit), number in units.most_common(12)))
    for problem in problems:
        print(f"IDLE ERROR {problem}")
    if problems:
        return 2
    verdict = "PASS" if ratio <= limit else "FAIL"
    print(f"IDLE {verdict} idle with clock running at {ratio:.2f}% of the workload (limit {limit:g}%)")
    return 0 if verdict == "PASS" else 1


# ===========================================================================
# Block sum
# ===========================================================================
# The block's figure is the top's own cells and every partition, each from
# its own reports. Folders and workload figures must differ between
# partitions, so that one partition's reports cannot stand in for the
# others.
def block(top, parts, lanes, limit):
    names = [name for name, _, _ in parts]
    expected = [f"u_lane{index}" for index in range(lanes)]
    problems = []
    if sorted(names) != sorted(expected) or len(set(names)) != len(names):
        problems.append(f"partitions given: {' '.join(names) or 'none'}, wanted {' '.join(expected)}")
    folders = {}
    for name, workload_dir, idle_dir in [("top", *top)] + parts:
        for case, folder in (("workload", workload_dir), ("idle", idle_dir)):
            resolved = Path(folder).resolve()
            if resolved in folders:
                problems.append(f"{name} {case} reads {folder}, as {folders[resolved]} does")
            folders[resolved] = f"{name} {case}"

    figures = {}
    for name, workload_dir, idle_dir in [("top", *top)] + parts:
        figures[name] = {}
        for case, folder in (("workload", workload_dir), ("idle", idle_dir)):
            groups = read_power(Path(folder) / "power.rpt")
            share, count = read_annotation(Path(folder) / "annotation.rpt")
            if share < ANNOTATED_MIN:
                problems.append(f"{name} {case}: only {share:.1f}% of pins annotated (at least {ANNOTATED_MIN:g}%)")
            figures[name][case] = (standard_cells(groups), groups["Macro"][3], count, share)

    # Partitions see different traffic, so equal workload figures mean copied reports
    seen = {}
    for name in names:
        key = tuple(figures[name]["workload"][0])
        if key in seen:
            problems.append(f"{name} has the workload figures of {seen[key]}")
        seen.setdefault(key, name)

    print("Standard cells at TT (mW), each part from its own netlist, parasitics and activity")
    print(f"{'part':<10}{'workload':>10}{'idle':>10}{'idle (%)':>10}{'pins':>10}{'annotated':>11}"
          f"{'SRAM, workload':>16}{'SRAM, idle':>12}")
    totals = {"workload": [0.0] * 4, "idle": [0.0] * 4}
    for name in figures:
        workload = figures[name]["workload"]
        idle = figures[name]["idle"]
        for case in totals:
            totals[case] = [total + value for total, value in zip(totals[case], figures[name][case][0])]
        own = 100.0 * idle[0][3] / workload[0][3] if workload[0][3] > 0.0 else float("nan")
        if workload[0][3] <= 0.0:
            problems.append(f"{name}: the workload's standard-cell power is zero")
        annotated = min(workload[3], idle[3])
        # The top's macro group holds the partitions' timing views, not SRAMs
        srams = f"{workload[1] * 1e3:16.4f}{idle[1] * 1e3:12.4f}" if name != "top" else ""
        print(f"{name:<10}{workload[0][3] * 1e3:10.4f}{idle[0][3] * 1e3:10.4f}{own:10.2f}{workload[2]:10d}"
              f"{annotated:10.1f}%{srams}")

    workload_total = totals["workload"][3]
    idle_total = totals["idle"][3]
    print(f"{'block':<10}{workload_total * 1e3:10.4f}{idle_total * 1e3:10.4f}")
    if workload_total <= 0.0:
        problems.append("the block's workload standard-cell power is zero")
    for problem in problems:
        print(f"IDLE ERROR {problem}")
    if problems:
        return 2

    ratio = 100.0 * idle_total / workload_total
    top_share = 100.0 * figures["top"]["idle"][0][3] / idle_total
    print(f"block idle, clock running {idle_total * 1e3:8.4f} mW  {ratio:6.2f}% of workload")
    print(f"share of the top's own cells in the block's idle power: {top_share:.1f}%")
    verdict = "PASS" if ratio <= limit else "FAIL"
    print(f"IDLE {verdict} block idle with clock running at {ratio:.2f}% of the workload (limit {limit:g}%),"
          f" top and {lanes} partitions measured")
    return 0 if verdict == "PASS" else 1


# ===========================================================================
# Clock arrival at the partitions
# ===========================================================================
# The top's clock report gives the mean arrival at its registers and the
# arrival at each partition's clk pin. The partition's own report gives
# the arrival from its clk port at its SRAM clock pins. Their sum against
# the top's registers is the skew at the bank reads.
ARRIVAL_REGISTERS = re.compile(r"^clk\s+(\w+)\s+registers\s+\d+\s+mean\s+(-?[\d.]+)\s+min\s+(-?[\d.]+)\s+max\s+(-?[\d.]+)")
ARRIVAL_MACRO = re.compile(r"^clk\s+(\w+)\s+macro clock\s+(\S+)\s+(-?[\d.]+)\s+gap")


def read_arrivals(path):
    registers = {}
    macros = {}
    for line in Path(path).read_text().splitlines():
        match = ARRIVAL_REGISTERS.match(line)
        if match:
            registers[match.group(1)] = [float(value) for value in match.groups()[1:]]
            continue
        match = ARRIVAL_MACRO.match(line)
        if match:
            macros.setdefault(match.group(1), {})[match.group(2)] = float(match.group(3))
    if not registers:
        raise ValueError(f"{path}: no clk register line")
    return registers, macros


def skew(top_path, partition_path, lanes):
    top_registers, top_macros = read_arrivals(top_path)
    lane_registers, lane_macros = read_arrivals(partition_path)
    pins = [f"u_lane{index}/clk" for index in range(lanes)]
    for corner in sorted(top_registers):
        missing = [pin for pin in pins if pin not in top_macros.get(corner, {})]
        if missing or corner not in lane_macros:
            raise ValueError(f"{corner}: no arrival at {missing[0] if missing else 'the partition SRAMs'}")
        mean = top_registers[corner][0]
        srams = list(lane_macros[corner].values())
        inside = (min(srams), max(srams))
        print(f"clk {corner}: top registers mean {mean:.1f} ps (min {top_registers[corner][1]:.1f}, max "
              f"{top_registers[corner][2]:.1f}), partition clk port to its {len(srams)} SRAM clock pins "
              f"{inside[0]:.1f} to {inside[1]:.1f} ps")
        gaps = []
        for pin in pins:
            at_pin = top_macros[corner][pin]
            low, high = at_pin + inside[0] - mean, at_pin + inside[1] - mean
            gaps += [low, high]
            print(f"  {pin:<12} {at_pin:7.1f} ps, {at_pin - mean:+7.1f} ps from the top's registers, "
                  f"SRAM clocks {low:+7.1f} to {high:+7.1f} ps")
        print(f"  bank read clocks from {min(gaps):+.1f} to {max(gaps):+.1f} ps of the top's registers")
    return 0


# ===========================================================================
# Main
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description="Idle power ratio of a partition")
    commands = parser.add_subparsers(dest="command", required=True)

    window_command = commands.add_parser("window", help="activity window from the workload run's log")
    window_command.add_argument("--log", required=True)
    window_command.add_argument("--first-beat", type=int, required=True)
    window_command.add_argument("--last-beat", type=int, required=True)

    pins_command = commands.add_parser("pins", help="net activity to pin activity")
    pins_command.add_argument("--netlist", required=True)
    pins_command.add_argument("--saif", required=True)
    pins_command.add_argument("--scope", required=True, help="instance path of the lane, joined by /")
    pins_command.add_argument("--out", required=True)
    pins_command.add_argument("--window", help="file holding the window's start and end in ps")

    report_command = commands.add_parser("report", help="ratio of the two power reports")
    report_command.add_argument("--workload", required=True, help="folder of the workload's reports")
    report_command.add_argument("--idle", required=True, help="folder of the idle case's reports")
    report_command.add_argument("--max", type=float, default=IDLE_RATIO_MAX)
    report_command.add_argument("--netlist", help="netlist whose flops are counted by clock branch")

    block_command = commands.add_parser("block", help="block ratio from the top's and every partition's reports")
    block_command.add_argument("--top", nargs=2, required=True, metavar=("WORKLOAD", "IDLE"),
                               help="folders of the top's own reports")
    block_command.add_argument("--part", nargs=3, action="append", default=[], metavar=("NAME", "WORKLOAD", "IDLE"),
                               help="a partition instance and the folders of its reports")
    block_command.add_argument("--lanes", type=int, default=8)
    block_command.add_argument("--max", type=float, default=IDLE_RATIO_MAX)

    skew_command = commands.add_parser("skew", help="clock arrival at the partitions against the top's registers")
    skew_command.add_argument("--top-arrivals", required=True, help="the top's clock arrival report")
    skew_command.add_argument("--partition-arrivals", required=True, help="the partition's clock arrival report")
    skew_command.add_argument("--lanes", type=int, default=8)

    args = parser.parse_args()
    try:
        if args.command == "block":
            return block(tuple(args.top), [tuple(part) for part in args.part], args.lanes, args.max)
        if args.command == "skew":
            return skew(args.top_arrivals, args.partition_arrivals, args.lanes)
        if args.command == "window":
            start, end = window(args.log, args.first_beat, args.last_beat)
            print(start, end)
            return 0
        if args.command == "pins":
            duration = None
            if args.window:
                start, end = (int(word) for word in Path(args.window).read_text().split())
                duration = end - start
            nets, found, total = pin_saif(args.netlist, args.saif, args.scope, args.out, duration)
            print(f"{nets} nets read, {found} of {total} cell pins given activity")
            if found == 0:
                print("IDLE ERROR no cell pin matched a net of the activity file")
                return 2
            return 0
        return report(args.workload, args.idle, args.max, args.netlist)
    except (OSError, ValueError) as error:
        print(f"IDLE ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())

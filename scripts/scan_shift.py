#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py : scan chain tracing and shift check of a netlist
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

# ===========================================================================
# Cell classes
# ===========================================================================
# Cell functions are told by the kit's name prefixes. A lockup latch passes
# its bit within the cycle, so it adds neither length nor inversion.
BUFFER_CELL = re.compile(r"^(BUF|HB\d)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
LOCKUP_CELL = re.compile(r"^DLL")
CLOCK_GATE_CELL = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}


# ===========================================================================
# Netlist reader
# ===========================================================================
class Netlist:
    def __init__(self, path, partitions=()):
        self.partitions = {partition.name: partition for partition in partitions}
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        header = re.search(r"\bmodule\s+(\S+)\s*\(", text)
        if not header:
            raise ValueError(f"{path}: no module found")
        if len(re.findall(r"\bmodule\s", text)) != 1:
            raise ValueError(f"{path}: a flat netlist of one module is expected")
        self.name = header.group(1)
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.partition_pins = {}
        body = text[text.index(";", header.end()) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                self._read_port(words[0], words[1])
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                self._read_assign(statement)
            else:
                self._read_cell(statement)

    def _read_port(self, direction, text):
        match = re.fullmatch(r"(?:\[(\d+):(\d+)\]\s*)?(\S+)", text.strip())
        if not match:
            raise ValueError(f"unread port declaration: {text}")
        msb, lsb, name = match.groups()
        if msb is None:
            self.ports[name] = (direction, None)
            self.drivers.setdefault(name, ("port", name, direction))
        else:
            bits = range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)
            self.ports[name] = (direction, (int(msb), int(lsb)))
            for bit in bits:
                self.drivers.setdefault(f"{name}[{bit}]", ("port", name, direction))

    def _read_cell(self, statement):
        match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, flags=re.S)
        if not match:
            raise ValueError(f"unread statement: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            pins[pin] = net
        self.cells[name] = (master, pins)
        if master in self.partitions:
            self._read_partition_pins(name, self.partitions[master], pins)
            return
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS or not net:
                continue
            for bit in re.split(r"\s*,\s*", net.strip("{} ")) if net.startswith("{") else [net]:
                if bit in self.drivers and self.drivers[bit][0] == "cell":
                    raise ValueError(f"net {bit} has two drivers")
                self.drivers[bit] = ("cell", name, pin)

    # The router writes scan outputs as plain assignments of one bit
    def _read_assign(self, statement):
        match = re.fullmatch(r"assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)", statement, flags=re.S)
        if not match or "{" in statement:
            raise ValueError(f"unread assignment: {statement[:80]}")
        target, source = match.groups()
        if target in self.drivers and self.drivers[target][0] != "port":
            raise ValueError(f"net {target} has two drivers")
        if re.fullmatch(r"\d*'[bh][0-9a-fA-F]+", source):
            self.drivers[target] = ("constant", source, None)
        else:
            self.drivers[target] = ("assign", source, None)

    # Pins of a hardened partition, bit by bit, with the partition's own
    # port directions and ranges
    def _read_partition_pins(self, name, partition, pins):
        bits = {}
        for pin, net in pins.items():
            if pin not in partition.ports:
                raise ValueError(f"{name}: {partition.name} has no port {pin}")
            direction, width = partition.ports[pin]
            nets = bus_bits(net)
            names = [pin] if width is None else [f"{pin}[{bit}]" for bit in bit_range(width)]
            if len(nets) != len(names):
                raise ValueError(f"{name}: {len(nets)} nets on {len(names)} bits of {pin}")
            for bit_name, bit_net in zip(names, nets):
                bits[bit_name] = bit_net
                if direction != "output" or not bit_net:
                    continue
                if bit_net in self.drivers and self.drivers[bit_net][0] == "cell":
                    raise ValueError(f"net {bit_net} has two drivers")
                self.drivers[bit_net] = ("cell", name, bit_name)
        self.partition_pins[name] = bits

    def driver(self, net):
        return self.drivers.get(net)


def bus_bits(net):
    if net.startswith("{"):
        return [bit.strip() for bit in net.strip("{} ").split(",")]
    return [net]


# Bits from the first to the last bit of a declared range, as a
# concatenation lists them
def bit_range(width):
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


# ===========================================================================
# Chain tracing
# ===========================================================================
def is_scan_flop(master, pins):
    return "SI" in pins and ("QN" in pins or "Q" in pins) and not CLOCK_GATE_CELL.match(master)


def clock_root(netlist, net, cache):
    """Port that clocks a net, through buffers, inverters and clock gates."""
    seen = []
    for _ in range(256):
        if net in cache:
            root = cache[net]
            break
        seen.append(net)
        source = netlist.driver(net)
        if source is None:
            root = None
            break
        if source[0] == "port":
            root = source[1]
            break
        if source[0] == "assign":
            net = source[1]
            continue
        if source[0] != "cell":
            root = None
            break
        master, pins = netlist.cells[source[1]]
        if CLOCK_GATE_CELL.match(master):
            net = pins.get("CLK")
        elif BUFFER_CELL.match(master) or INVERTER_CELL.match(master):
            net = pins.get("A")
        else:
            root = None
            break
    else:
        root = None
    for name in seen:
        cache[name] = root
    return root


def partition_chain(netlist, instance, pin, context):
    """Chain of a hardened partition that ends at one of its scan outputs."""
    master = netlist.cells[instance][0]
    partition = netlist.partitions[master]
    match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
    if not match:
        return None, f"{instance} drives the chain from its pin {pin}, which is no scan output"
    key = (master, int(match.group(1)))
    if key not in context["partition_chains"]:
        clock_cache = context["partition_clocks"].setdefault(master, {})
        context["partition_chains"][key] = trace_chain(partition, key[1], clock_cache)
    return context["partition_chains"][key]


def trace_chain(netlist, index, clock_cache, context=None):
    """Walks back from scan_out[index] to a scan input; returns the chain or an error.

    A chain of a top level passes through hardened partitions, each of which
    adds the chain of its own netlist that ends at the scan output it drives."""
    if context is None:
        context = {"partition_chains": {}, "partition_clocks": {}}
    net = f"scan_out[{index}]"
    flops = []
    segments = []
    top_flops = 0
    inverters = 0
    clocks = set()
    visited = set()
    while True:
        if net in visited:
            return None, f"loop at net {net}"
        visited.add(net)
        source = netlist.driver(net)
        if source is None:
            return None, f"net {net} has no driver, after {len(flops)} flops from the output"
        if source[0] == "port":
            if source[2] != "input":
                return None, f"net {net} is an output port"
            start = net
            break
        if source[0] == "constant":
            return None, f"net {net} is tied to {source[1]}, after {len(flops)} flops from the output"
        if source[0] == "assign":
            net = source[1]
            continue
        cell = source[1]
        master, pins = netlist.cells[cell]
        if master in netlist.partitions:
            inner, error = partition_chain(netlist, cell, source[2], context)
            if error:
                return None, f"{cell} {master} chain {source[2]}: {error}"
            if top_flops:
                segments.append(("top", top_flops))
                top_flops = 0
            segments.append((f"{cell}/{source[2]}", inner["length"]))
            flops.extend(f"{cell}/{name}" for name in reversed(inner["flops"]))
            inverters += inner["parity"]
            context.setdefault("passes", []).append((cell, source[2], index))
            for clock in inner["clocks"]:
                clock_net = netlist.partition_pins[cell].get(clock)
                clocks.add(clock_root(netlist, clock_net, clock_cache) if clock_net else None)
            net = netlist.partition_pins[cell].get(inner["scan_in"])
            if not net or re.fullmatch(r"\d*'[bh][0-9a-fA-F]+", net):
                return None, f"{cell}/{inner['scan_in']} is open or constant, after {len(flops)} flops from the output"
            continue
        if source[2] in ("QN", "Q") and is_scan_flop(master, pins):
            flops.append(cell)
            top_flops += 1
            clocks.add(clock_root(netlist, pins.get("CLK"), clock_cache))
            if source[2] == "QN":
                inverters += 1
            net = pins["SI"]
        elif BUFFER_CELL.match(master) or LOCKUP_CELL.match(master):
            net = pins.get("A", pins.get("D"))
        elif INVERTER_CELL.match(master):
            inverters += 1
            net = pins["A"]
        else:
            return None, f"net {net} is driven by {master} {cell}, which is no chain element"
        if not net or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            return None, f"{cell} has a constant or open scan input, after {len(flops)} flops from the output"
    if top_flops or not segments:
        segments.append(("top", top_flops))
    flops.reverse()
    segments.reverse()
    chain = {
        "index": index,
        "scan_in": start,
        "length": len(flops),
        "parity": inverters % 2,
        "clocks": sorted(clock or "?" for clock in clocks),
        "flops": flops,
        "segments": segments,
    }
    return chain, None


def trace_all(netlist):
    """Every chain, with the problems that stop a shift through it."""
    direction, width = netlist.ports.get("scan_out", (None, None))
    if direction != "output":
        raise ValueError("the netlist has no scan_out port")
    count = abs(width[0] - width[1]) + 1 if width else 1
    clock_cache = {}
    context = {"partition_chains": {}, "partition_clocks": {}, "passes": []}
    chains = []
    problems = []
    for index in range(count):
        chain, error = trace_chain(netlist, index, clock_cache, context)
        if error:
            problems.append(f"chain {index}: {error}")
            continue
        if chain["scan_in"] != f"scan_in[{index}]":
            problems.append(f"chain {index}: starts at {chain['scan_in']}, not at scan_in[{index}]")
        if len(chain["clocks"]) != 1 or chain["clocks"][0] == "?":
            problems.append(f"chain {index}: clocked by {', '.join(chain['clocks'])}, not by one clock port")
        if chain["length"] == 0:
            problems.append(f"chain {index}: holds no flop")
        chains.append(chain)

    # Scan flops outside every chain
    chained = set()
    for chain in chains:
        chained.update(chain["flops"])
    scan_flops = [name for name, (master, pins) in netlist.cells.items() if is_scan_flop(master, pins)]
    unchained = [name for name in scan_flops if name not in chained]
    if unchained:
        problems.append(f"{len(unchained)} scan flops lie on no chain, first {unchained[0]}")

    # Every chain of every partition exactly once
    total = len(scan_flops)
    for master, partition in netlist.partitions.items():
        inner_chains, inner_flops, inner_problems = trace_all(partition)
        problems += [f"partition {master}: {problem}" for problem in inner_problems]
        instances = [name for name, (cell_master, _) in netlist.cells.items() if cell_master == master]
        for instance in instances:
            for inner in inner_chains:
                pin = f"scan_out[{inner['index']}]"
                passes = [chain for cell, cell_pin, chain in context["passes"] if (cell, cell_pin) == (instance, pin)]
                if len(passes) != 1:
                    problems.append(f"{instance}/{pin}: on {len(passes)} chains, not on one")
        total += inner_flops * len(instances)
    return chains, total, problems


# ===========================================================================
# Simulation inputs
# ===========================================================================
def clock_ports(chains):
    return sorted({chain["clocks"][0] for chain in chains})


def write_wrapper(netlist, chains, path):
    clocks = clock_ports(chains)
    lines = [
        "// Generated by scripts/scan_shift.py from the netlist; not edited by hand.",
        "module scan_dut (",
        f"  input  logic [{len(clocks) - 1}:0] clocks,",
        "  input  logic       scan_en,",
        f"  input  logic [{len(chains) - 1}:0] scan_in,",
        f"  output logic [{len(chains) - 1}:0] scan_out",
        ");",
        "",
        f"  {netlist.name} u_dut (",
    ]
    connections = []
    for name, (direction, width) in netlist.ports.items():
        if name in clocks:
            connections.append(f"    .{name}(clocks[{clocks.index(name)}])")
        elif name in ("scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def write_table(chains, path):
    clocks = clock_ports(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    parities = ", ".join(str(chain["parity"]) for chain in chains)
    domains = ", ".join(str(clocks.index(chain["clocks"][0])) for chain in chains)
    names = ", ".join(f'"{name}"' for name in clocks)
    text = [
        "// Generated by scripts/scan_shift.py from the netlist; not edited by hand.",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int CLOCKS = {len(clocks)};",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit CHAIN_PARITY [CHAINS] = '{{{parities}}};",
        f"localparam int CHAIN_CLOCK [CHAINS] = '{{{domains}}};",
        f"localparam string CLOCK_NAME [CLOCKS] = '{{{names}}};",
        "",
    ]
    Path(path).write_text("\n".join(text))


def print_chains(chains, scan_flops):
    print(f"{'chain':<6} {'scan_in':<12} {'clock':<10} {'length':>7} {'parity':>6}")
    for chain in chains:
        print(f"{chain['index']:<6} {chain['scan_in']:<12} {','.join(chain['clocks']):<10} "
              f"{chain['length']:>7} {chain['parity']:>6}")
    print(f"scan flops {scan_flops}, on chains {sum(chain['length'] for chain in chains)}")
    if any(len(chain["segments"]) > 1 for chain in chains):
        print("segments from scan_in to scan_out, top flops and partition chains:")
        for chain in chains:
            print(f"{chain['index']:<6} " + " ".join(f"{name} {length}" for name, length in chain["segments"]))


# ===========================================================================
# Log check
# ===========================================================================
def check_log(chains, log_path):
    """Every traced chain must have its own pass line in the simulation log."""
    text = Path(log_path).read_text(errors="replace")
    failures = []
    for chain in chains:
        pattern = (rf"^CHAIN {chain['index']} clock \S+ length {chain['length']} "
                   rf"parity {chain['parity']} PASS bits (\d+)$")
        match = re.search(pattern, text, flags=re.M)
        if not match:
            lines = re.findall(rf"^CHAIN {chain['index']} .*$", text, flags=re.M)
            failures.append(f"chain {chain['index']}: " + (lines[0] if lines else "no result line"))
        elif int(match.group(1)) == 0:
            failures.append(f"chain {chain['index']}: no bit was compared")
    last = [line for line in text.splitlines() if line.startswith("SCAN ")]
    if not last or last[-1] != "SCAN PASS":
        failures.append("the testbench gave no SCAN PASS")
    return failures


# ===========================================================================
# Main
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and check a shift simulation")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for the wrapper and chain table")
    parser.add_argument("--check", metavar="LOG", help="check a simulation log against the chains")
    parser.add_argument("--partition", action="append", default=[], metavar="NETLIST",
                        help="netlist of a hardened partition that the netlist instantiates")
    args = parser.parse_args()

    try:
        partitions = [Netlist(path) for path in args.partition]
        netlist = Netlist(args.netlist, partitions)
        for partition in partitions:
            if not any(master == partition.name for master, _ in netlist.cells.values()):
                raise ValueError(f"{args.netlist} holds no instance of {partition.name}")
        chains, scan_flops, problems = trace_all(netlist)
    except (OSError, ValueError) as error:
        print(f"SCAN ERROR {error}")
        return 2
    print_chains(chains, scan_flops)
    for problem in problems:
        print(f"SCAN FAIL {problem}")
    if problems:
        return 1

    if args.check:
        try:
            failures = check_log(chains, args.check)
        except OSError as error:
            print(f"SCAN ERROR {error}")
            return 2
        for failure in failures:
            print(f"SCAN FAIL {failure}")
        if failures:
            return 1
        print(f"SCAN PASS {len(chains)} chains")
        return 0

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_wrapper(netlist, chains, out / "scan_dut.sv")
    write_table(chains, out / "scan_chains.svh")
    return 0


if __name__ == "__main__":
    sys.exit(main())

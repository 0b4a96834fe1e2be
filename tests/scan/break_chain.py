#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# break_chain.py : netlist copy with one scan chain broken
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift import Netlist, bit_range, trace_all, trace_chain  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one chain broken at its middle flop")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--pin", choices=("SI", "SE", "scan_in"), required=True,
                        help="SI: cut the link into the flop; SE: hold the flop out of shift; "
                             "scan_in: cut the chain's link into its middle partition")
    parser.add_argument("--out", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="NETLIST",
                        help="netlist of a hardened partition; the flop is then one of the top's own")
    args = parser.parse_args()

    partitions = [Netlist(path) for path in args.partition]
    chains, _, problems = trace_all(Netlist(args.netlist, partitions))
    if problems:
        print(f"the netlist is already broken: {problems[0]}")
        return 1
    chain = next(chain for chain in chains if chain["index"] == args.chain)
    if args.pin == "scan_in":
        return cut_partition_input(args, partitions, chain)
    own = [name for name in chain["flops"] if not partitions or "/" not in name]
    if not own:
        print(f"chain {args.chain} holds no flop of {Path(args.netlist).name}")
        return 1
    flop = own[len(own) // 2]

    # The flop's statement is found by its instance name and its pin tied low
    text = Path(args.netlist).read_text()
    name = re.escape(flop) + (r"\s" if flop.startswith("\\") else r"\b")
    match = re.search(r"^\s*\w+\s+" + name + r"[^;]*;", text, flags=re.M)
    if not match:
        print(f"no statement found for {flop}")
        return 1
    statement = match.group(0)
    broken = re.sub(r"\." + args.pin + r"\(\s*[^()]*?\s*\)", f".{args.pin}(1'b0)", statement, count=1)
    if broken == statement:
        print(f"{flop} has no {args.pin} pin")
        return 1
    Path(args.out).write_text(text[:match.start()] + broken + text[match.end():])
    print(f"chain {args.chain}: {args.pin} of {flop} (flop {chain['flops'].index(flop)} of {chain['length']}) tied low")
    return 0


# The partition's scan input bit is tied low in the instance's connection
def cut_partition_input(args, partitions, chain):
    crossings = [name for name, _ in chain["segments"] if "/" in name]
    if not crossings:
        print(f"chain {args.chain} passes no partition")
        return 1
    instance, output = crossings[len(crossings) // 2].split("/")
    text = Path(args.netlist).read_text()
    match = re.search(r"^\s*(\w+)\s+" + re.escape(instance) + r"\s*\([^;]*;", text, flags=re.M)
    if not match:
        print(f"no statement found for {instance}")
        return 1
    partition = next(partition for partition in partitions if partition.name == match.group(1))
    inner, error = trace_chain(partition, int(re.search(r"\d+", output).group()), {})
    if error:
        print(f"{instance}: {error}")
        return 1
    bit = int(re.search(r"\d+", inner["scan_in"]).group())
    order = list(bit_range(partition.ports["scan_in"][1]))
    statement = match.group(0)
    pin = re.search(r"\.scan_in\(\s*\{([^{}]*)\}\s*\)", statement)
    if not pin:
        print(f"{instance} has no scan_in connection of several bits")
        return 1
    nets = [net.strip() for net in pin.group(1).split(",")]
    nets[order.index(bit)] = "1'b0"
    broken = statement[:pin.start(1)] + ", ".join(nets) + statement[pin.end(1):]
    Path(args.out).write_text(text[:match.start()] + broken + text[match.end():])
    print(f"chain {args.chain}: {instance}/{inner['scan_in']} tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slvt_share_top.py : SLVT share of a top level's own cells
# ---------------------------------------------------------------------------
import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from slvt_share import FLAVOURS, SLVT_SHARE_MAX, count, masters_of_def, masters_of_verilog  # noqa: E402


def masters_of(path):
    return masters_of_def(path) if path.endswith(".def") else masters_of_verilog(path)


def print_counts(label, flavours, total):
    print(label)
    print(f"  {'flavour':<8} {'cells':>8} {'share':>7}")
    for flavour in FLAVOURS:
        print(f"  {flavour:<8} {flavours[flavour]:>8} {100.0 * flavours[flavour] / total:>6.1f}%")
    print(f"  {'total':<8} {total:>8}")


# ===========================================================================
# Main
# ===========================================================================
# Instances of a hardened partition are set apart from the top's own cells.
# With the partition's netlist given, the share of the whole block follows
# as information: the limit holds for each level.
def main():
    parser = argparse.ArgumentParser(description="SLVT share of a top level's own cells")
    parser.add_argument("design", nargs="+", help="flat Verilog netlist (.v) or DEF (.def) of the top")
    parser.add_argument("--partition", action="append", default=[], required=True, metavar="NAME[=NETLIST]",
                        help="module of a hardened partition, with its netlist for the block's share")
    parser.add_argument("--max", type=float, default=SLVT_SHARE_MAX, help="SLVT share limit in percent")
    args = parser.parse_args()

    partitions = {}
    for item in args.partition:
        name, _, path = item.partition("=")
        partitions[name] = path

    status = 0
    for path in args.design:
        try:
            masters = masters_of(path)
        except (OSError, ValueError) as error:
            print(f"SLVT ERROR {error}")
            status = max(status, 2)
            continue
        instances = Counter(master for master in masters if master in partitions)
        missing = [name for name in partitions if instances[name] == 0]
        if missing:
            print(f"SLVT ERROR {path}: no instance of partition {missing[0]}")
            status = max(status, 2)
            continue
        flavours, physical, macros, unknown = count([master for master in masters if master not in partitions])
        if unknown:
            names = ", ".join(f"{name} ({number})" for name, number in unknown.most_common(5))
            print(f"SLVT ERROR {path}: masters of no known flavour: {names}")
            status = max(status, 2)
            continue
        total = sum(flavours.values())
        if total == 0:
            print(f"SLVT ERROR {path}: no standard cells of its own")
            status = max(status, 2)
            continue

        print_counts(f"{path}, own cells", flavours, total)
        print(f"  not counted: {', '.join(f'{number} {name}' for name, number in instances.items())}, "
              f"{macros} macros, {sum(physical.values())} taps, fillers and decaps")

        # Whole block, for information
        block = Counter(flavours)
        sources = []
        for name, netlist in partitions.items():
            if not netlist:
                continue
            try:
                inner, _, _, inner_unknown = count(masters_of(netlist))
            except (OSError, ValueError) as error:
                print(f"SLVT ERROR {error}")
                status = max(status, 2)
                continue
            if inner_unknown:
                print(f"SLVT ERROR {netlist}: masters of no known flavour")
                status = max(status, 2)
                continue
            for flavour, number in inner.items():
                block[flavour] += number * instances[name]
            sources.append(f"{instances[name]} x {netlist}")
        if sources:
            block_total = sum(block.values())
            print(f"  block with {', '.join(sources)}: {block['SL']} of {block_total} cells SLVT, "
                  f"{100.0 * block['SL'] / block_total:.2f}% (information)")

        share = 100.0 * flavours["SL"] / total
        verdict = "PASS" if share <= args.max else "FAIL"
        print(f"SLVT {verdict} {path}: {flavours['SL']} of {total} own cells, {share:.2f}% (limit {args.max:g}%)")
        if verdict == "FAIL":
            status = max(status, 1)
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# break_chain.py : netlist copy with one scan chain broken
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift import Netlist, trace_all  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one chain broken at its middle flop")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--pin", choices=("SI", "SE"), required=True,
                        help="SI: cut the link into the flop; SE: hold the flop out of shift")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains, _, problems = trace_all(Netlist(args.netlist))
    if problems:
        print(f"the netlist is already broken: {problems[0]}")
        return 1
    chain = next(chain for chain in chains if chain["index"] == args.chain)
    flop = chain["flops"][len(chain["flops"]) // 2]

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
    print(f"chain {args.chain}: {args.pin} of {flop} (flop {len(chain['flops']) // 2} of {chain['length']}) tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())

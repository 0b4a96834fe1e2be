#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# open_gates.py : netlist copy with every clock gate held open
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with the test enable of every clock gate high")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    gate = re.compile(r"^(\s*ICG\w*\s+[^;]*?\.SE\()[^()]*(\))", flags=re.M)
    opened, count = gate.subn(r"\g<1>1'b1\2", text)
    if count == 0:
        print(f"no clock gate found in {args.netlist}")
        return 1
    Path(args.out).write_text(opened)
    print(f"{count} clock gates held open")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slvt_share.py : cell count by threshold flavour, SLVT limit
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_SHARE_MAX = 25.0
FLAVOURS = ("R", "L", "SL", "SRAM")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
MACRO = re.compile(r"^fakeram\w*$")

# Taps, fillers and decaps carry no logic and are counted apart
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# ===========================================================================
# Readers
# ===========================================================================
def masters_of_verilog(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s", text)
    if len(modules) != 1:
        raise ValueError(f"{path}: {len(modules)} modules, a flat netlist of one is expected")
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    masters = []
    for statement in body.split(";"):
        words = statement.split(None, 2)
        if not words or words[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        if len(words) < 3 or not words[2].lstrip().startswith("("):
            raise ValueError(f"{path}: unread statement: {statement.strip()[:80]}")
        masters.append(words[0])
    return masters


def masters_of_def(path):
    masters = []
    declared = None
    inside = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                declared = int(words[1])
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                if len(words) < 3:
                    raise ValueError(f"{path}: unread component line: {line.strip()}")
                masters.append(words[2])
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if declared != len(masters):
        raise ValueError(f"{path}: COMPONENTS declares {declared} and lists {len(masters)}")
    return masters


# ===========================================================================
# Count
# ===========================================================================
def count(masters):
    flavours = Counter()
    physical = Counter()
    macros = 0
    unknown = Counter()
    for master in masters:
        if MACRO.match(master):
            macros += 1
            continue
        match = KIT_CELL.match(master)
        if not match:
            unknown[master] += 1
        elif PHYSICAL.match(master):
            physical[match.group(1)] += 1
        else:
            flavours[match.group(1)] += 1
    return flavours, physical, macros, unknown


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold flavour and hold SLVT to its limit")
    parser.add_argument("design", nargs="+", help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--max", type=float, default=SLVT_SHARE_MAX, help="SLVT share limit in percent")
    args = parser.parse_args()

    status = 0
    for path in args.design:
        try:
            masters = masters_of_def(path) if path.endswith(".def") else masters_of_verilog(path)
        except (OSError, ValueError) as error:
            print(f"SLVT ERROR {error}")
            status = max(status, 2)
            continue
        flavours, physical, macros, unknown = count(masters)
        if unknown:
            names = ", ".join(f"{name} ({number})" for name, number in unknown.most_common(5))
            print(f"SLVT ERROR {path}: masters of no known flavour: {names}")
            status = max(status, 2)
            continue
        total = sum(flavours.values())
        if total == 0:
            print(f"SLVT ERROR {path}: no standard cells")
            status = max(status, 2)
            continue

        print(path)
        print(f"  {'flavour':<8} {'cells':>8} {'share':>7}")
        for flavour in FLAVOURS:
            print(f"  {flavour:<8} {flavours[flavour]:>8} {100.0 * flavours[flavour] / total:>6.1f}%")
        print(f"  {'total':<8} {total:>8}")
        print(f"  not counted: {macros} macros, {sum(physical.values())} taps, fillers and decaps")
        share = 100.0 * flavours["SL"] / total
        verdict = "PASS" if share <= args.max else "FAIL"
        print(f"SLVT {verdict} {path}: {flavours['SL']} of {total} cells, {share:.2f}% (limit {args.max:g}%)")
        if verdict == "FAIL":
            status = max(status, 1)
    return status


if __name__ == "__main__":
    sys.exit(main())

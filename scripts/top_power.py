#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# top_power.py : idle against workload power of the whole block
# ---------------------------------------------------------------------------
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from idle_power import IDLE_RATIO_MAX, ANNOTATED_MIN, read_annotation, read_power, standard_cells  # noqa: E402


# ===========================================================================
# Activity of one instance
# ===========================================================================
# The simulator nests the activity of every instance under its scope. The
# nets of one instance alone, without those of the instances below it,
# are copied to a file of their own, so that each netlist is annotated
# from its own nets.
def split(saif_path, path, out_path):
    wanted = path.split("/")
    header = []
    stack = []
    nets = []
    found = False
    body = False
    with open(saif_path) as saif:
        for line in saif:
            text = line.strip()
            if text.startswith("(INSTANCE"):
                body = True
                stack.append(text[len("(INSTANCE"):].strip().replace("\\", ""))
            elif not body:
                header.append(text)
            elif text == "(NET":
                stack.append("(NET")
                found = found or stack[:-1] == wanted
            elif text == ")":
                if stack:
                    stack.pop()
            elif stack and stack[-1] == "(NET":
                if stack[:-1] == wanted:
                    nets.append(text)
            else:
                raise ValueError(f"{saif_path}: unread line: {text[:80]}")
    if not found:
        raise ValueError(f"{saif_path}: no nets of instance {path}")
    with open(out_path, "w") as out:
        out.write("\n".join(header) + "\n")
        for level in wanted:
            out.write(f"(INSTANCE {level}\n")
        out.write("(NET\n" + "\n".join(nets) + "\n)\n")
        out.write(")\n" * len(wanted))
        out.write(")\n")
    return len(nets)


# ===========================================================================
# Block figures
# ===========================================================================
def report(folders, lanes, limit, estimated, routed_lane):
    figures = {}
    problems = []
    for name, folder in folders.items():
        figures[name] = read_power(Path(folder) / "power.rpt")
        share, count = read_annotation(Path(folder) / "annotation.rpt")
        print(f"{name:<22} {count:>8} pins annotated from the simulation, {share:5.1f}%")
        if share < ANNOTATED_MIN:
            problems.append(f"{name}: only {share:.1f}% of pins annotated (at least {ANNOTATED_MIN:g}%)")

    def row(label, values, note=""):
        print(f"{label:<34}" + "".join(f"{value * 1e3:10.4f}" for value in values) + f"   {note}")

    print()
    print("Measured, standard cells at TT (mW)")
    print(f"{'':<34}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}")
    for case, state in (("workload", "clk running"), ("idle", "clk stopped by its gate")):
        row(f"top's own cells, {case}", standard_cells(figures[f"top {case}"]))
        row(f"u_lane{routed_lane}, {case}", standard_cells(figures[f"lane {case}"]), state)
    print()
    print("Measured, not in the limit (mW)")
    for case in ("workload", "idle"):
        row(f"u_lane{routed_lane} SRAM macros, {case}", figures[f"lane {case}"]["Macro"])

    # Block totals
    block = {}
    print()
    print(f"Derived: the block is the top's own cells and {lanes} partitions, each taken equal to "
          f"u_lane{routed_lane}")
    for case in ("workload", "idle"):
        top = standard_cells(figures[f"top {case}"])
        lane = standard_cells(figures[f"lane {case}"])
        block[case] = [top_value + lanes * lane_value for top_value, lane_value in zip(top, lane)]
        row(f"block, {case}", block[case], f"top + {lanes} x u_lane{routed_lane}")
    if block["workload"][3] <= 0.0:
        problems.append("the block's workload standard-cell power is zero")
    for problem in problems:
        print(f"IDLE ERROR {problem}")
    if problems:
        return 2

    ratio = 100.0 * block["idle"][3] / block["workload"][3]
    top_share = 100.0 * standard_cells(figures["top idle"])[3] / block["idle"][3]
    print(f"block idle, clock running         {block['idle'][3] * 1e3:8.4f} mW  {ratio:6.2f}% of workload")
    print(f"share of the top's own cells in the block's idle power: {top_share:.1f}%")

    basis = [f"the {lanes - 1} other partitions are taken equal to u_lane{routed_lane}"] if lanes > 1 else []
    if estimated:
        basis.append("the top's wires are estimated from its placement, not extracted")
    if basis:
        print("estimate: " + ", and ".join(basis))
    verdict = "PASS" if ratio <= limit else "FAIL"
    print(f"IDLE {verdict} block idle with clock running at {ratio:.2f}% of the workload (limit {limit:g}%)"
          f"{', an estimate' if basis else ''}")
    return 0 if verdict == "PASS" else 1


# ===========================================================================
# Main
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description="Idle power ratio of the whole block")
    commands = parser.add_subparsers(dest="command", required=True)

    split_command = commands.add_parser("split", help="nets of one instance from an activity file")
    split_command.add_argument("--saif", required=True)
    split_command.add_argument("--path", required=True, help="instance path, joined by /")
    split_command.add_argument("--out", required=True)

    report_command = commands.add_parser("report", help="ratio of the block's power reports")
    report_command.add_argument("--top-workload", required=True, help="folder of the top's workload reports")
    report_command.add_argument("--top-idle", required=True)
    report_command.add_argument("--lane-workload", required=True, help="folder of the partition's workload reports")
    report_command.add_argument("--lane-idle", required=True)
    report_command.add_argument("--lanes", type=int, default=8)
    report_command.add_argument("--lane", type=int, default=0, help="index of the partition that was measured")
    report_command.add_argument("--estimated", action="store_true", help="the top's wires are estimated")
    report_command.add_argument("--max", type=float, default=IDLE_RATIO_MAX)

    args = parser.parse_args()
    try:
        if args.command == "split":
            count = split(args.saif, args.path, args.out)
            print(f"{count} nets of {args.path}")
            if count == 0:
                print(f"IDLE ERROR no nets of {args.path}")
                return 2
            return 0
        folders = {
            "top workload": args.top_workload,
            "top idle": args.top_idle,
            "lane workload": args.lane_workload,
            "lane idle": args.lane_idle,
        }
        return report(folders, args.lanes, args.max, args.estimated, args.lane)
    except (OSError, ValueError) as error:
        print(f"IDLE ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())

# Volume persistence filter

The volume persistence filter is the motion-adaptive temporal filter of a
matrix-probe 4D ultrasound SoC, implemented in ASAP7 at 1.0 GHz. It takes
log-compressed voxels as 4x4x4 bricks on a 256-bit AXI4-Stream, aligns each
brick to its stored history by the best of nine lateral shifts, blends it into
that history with a programmable 8x16 weight table and returns the filtered
bricks in arrival order. The top level `vpf_top` distributes bricks, runs the
8x8 time-division crossbar, the DMA spill and fill paths and the register
ring; it holds eight copies of the hardened partition `vpf_lane`, each with
one filter lane and twelve `fakeram_256x64` SRAMs.

![Placed top level: eight partitions above the logic band](runs/vpf_top_placed.png)

The design is **not signed off**. The partition is routed and has had one
whole sign-off run, which stopped at its time limit with three checks
failed and eight not reached (`runs/lane_signoff_1.rst`). The top is placed
and globally routed only, and its global route overflows. Every open item
stands in `signoff/pending` with its figure.

## Targets and results

The table gives each target of the specification against the latest
measured result, with the run and commit that produced it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS | +60.8 ps setup at SS, +3.9 ps hold at FF, by the sign-off slack check | `runs/lane_signoff_1.rst`, `51f9c4a` |
| Core clock, top | 1.0 GHz at SS | +21.8 ps at placement; -149.8 ps at global route | `runs/top_first_pass.rst`, `d49ca57` |
| Top global route | no overflow | 16,647 gcells over | `runs/top_first_pass.rst`, `d49ca57` |
| Throughput | 48 cycles a brick a lane (16 columns) | 43.25 (workload), 43.90 (NX = 8), 43.99 (NX = 16) | bench, `a2ecb3e` |
| Crossbar round trip | equal for every bank, at most 8 cycles | 8 cycles, flop to flop, for all 64 lane-bank pairs | `make xbar` |
| Partition size | 25,000 cells (estimate) | 49,055 cells, 19,514 flops after synthesis | `runs/size_columns.rst`, `runs/lane_first_place.rst` |
| Top size | 17,000 cells (estimate) | 39,376 cells, 13,712 flops after synthesis | `runs/top_first_pass.rst`, `d49ca57` |
| SLVT share | at most 25% | 2.06% of the routed partition, 0% after synthesis | `runs/lane_measure.rst` |
| Partition aspect | 1.5 to 2.0 | 2.00 (133.0 x 266.0 um) | `runs/lane_first_place.rst` |
| Top aspect | 1.0 to 1.3 | 1.08 (566.7 x 614.0 um) | `runs/top_first_pass.rst` |
| Channels | at most 12 um | 11.57 um and 11.68 um | `runs/top_first_pass.rst` |
| Partition utilization | 53% at start | 52.9% from synthesis | `runs/lane_first_place.rst` |
| Idle power ratio, partition | at most 15% | 40.2% with the partition clock running, 0.20% with it stopped at the top's gate | `runs/lane_measure.rst` |
| Idle power ratio, block | at most 15% | not measured: needs the routed top | |
| Scan shift | every chain | 5 of 5 partition chains pass; the top's chains are not stitched | `runs/lane_measure.rst` |
| Static IR drop | 1.0% partition, 2.0% top | not measured: the partition's power check failed | `runs/lane_signoff_1.rst` |
| Flat timing across levels | met | not run yet | |

## Known weaknesses

- The top's global route overflows at the mouths of the crossbar channels,
  which carry the crossbar and ring wires of two lower partitions through
  11.6 um, and the upper row's outputs have no repeater site over the lower
  row (`runs/top_first_pass.rst`, design review row T2).
- The top synthesizes to 39,376 cells against the 34,000 of its limits
  file, and the partition to 49,055 against an estimate of 25,000
  (`runs/size_columns.rst`). Neither was padded or cut.
- The mutation run of the top passes its bars with four survivors: a wake
  decode constant of the top ring node, one stuck bit of a difference
  column, and two stuck conditions in the input logic of the top and the
  partition. They still need better tests. A fifth, an aliased shadow-word
  write, is now caught by the read-back at the end of the weights run.
- With its clock running, an idle partition draws 40.2% of its workload
  standard-cell power, mostly in 4,005 flops on ungated clock branches and
  in the clock tree. The block meets its idle budget only through the top's
  partition clock gates, and the top's own share is not measured yet.
- The bench's twelve runs take about 57 s in the sign-off build against
  the 40 s that it aims at, which slows the mutation and gate-level runs.
- CI takes about 40 minutes against the 20 it aims at: the mutation run
  takes about 18 minutes and the undecided equivalence job 10.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking top-level testbench |
| `tests/` | test cases and their generator, crossbar bench, unit benches, own measurements |
| `model/` | Python reference model and Murphi models of the slab rotation |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | floorplan, pin, power grid, scan, placement, clock tree and routing scripts |
| `tools/` | synthesis script, make includes and notes for the tools of the flow |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design files of both levels |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions and the steps each one runs.
Open tools do the rest: Verilator for the testbench, OpenROAD for pictures,
KLayout for the GDS merge, rumur for the protocol models (`make model`), and
Python 3 with NumPy and pytest.

## Use

The test command, which CI runs, is:

    make ci

It runs the model checks, the sign-off command on the RTL and testbench
(lock, design, bench, mutants), the partition's flow to global placement
with its equivalence and floorplan checks, and the early sign-off checks of
both levels. A step whose name is a row of `signoff/pending` is reported as
a listed miss and does not fail the run; the equivalence check of the
placed partition is such a step, because it ends undecided.

Other targets:

| Target | Result |
|---|---|
| `make bench` | every testbench run in Verilator |
| `make xbar` | crossbar round trip of every lane-bank pair |
| `make fourstate` | four-state run: no control output unknown after reset |
| `make model` | Murphi models of the slab rotation (outside CI) |
| `make lane-backend` | routed partition, GDS and views |
| `make top-groute` | top level to global route |
| `make signoff` | every level rebuilt and signed off, then the own checks |
| `make handoff` | the partition's GDS, LEF, Liberty, netlist, SPEF and SDC |

`build/` holds every result and is never committed.

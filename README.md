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

![Routed top level of commit 738d073: eight partitions above the logic band, the upper row's hops on M7 over the lower row](runs/vpf_top_routed.png)

The design is **not signed off**. Release 1.0 is commit `d47add6`: one
`make signoff` from a clean clone beside the locked limits rebuilt both
levels to GDS and ran the sign-off command on each in one build
(`runs/release_1_0.rst`). The partition is signed off there
(`SIGNOFF PASS vpf_lane`, 28 checks passed). The top is not: `SIGNOFF FAIL
vpf_top` with 23 checks passed, levels and record failing only on their
stale pending rows, and slack (-23.0 ps at SS on 28 ends), electrical
(1,910 pins over the slew limit), lvs (7 shorts), drc (14 markers) and
routing (109 violations in the sampled tiles) open. Of the own checks,
scan shift, SLVT, the four-state run, the crossbar bench and the block's
idle power pass; flat timing (-11.4 ps) and the idle power of a partition
alone with its clock running (37.08%) do not. Every open item stands in
`signoff/pending` with its figure and cause.

After the release, the top's ECO stage repairs on the extraction that
sign-off makes (`runs/top_eco_extraction.rst`), the top's router ends
without a marker (`runs/top_abstract_mouths.rst`), and the partition's
abstract, the top's grid and the hops between the band and the upper row
were reworked (`runs/top_hops.rst`). Commit `268aee9` mends the top ring
node, which passed on a lone word when a frame was cut by the release of
the ring reset. Commit `738d073` repairs the top's hold on the extraction
only and brings the top's registers to the partitions' mean clock arrival,
from which flat timing counts the port delays, and commit `f509f5e` writes
the partition budgets one port at a time (`runs/top_signoff_7.rst`). On
that layout the partition's sign-off passed again (`SIGNOFF PASS
vpf_lane`, 28 checks), and then the top's sign-off passed 28 checks,
among them slack (+15.8 ps setup at SS, +19.5 ps hold at FF), levels, ir
(1.54% VDD, 1.50% VSS), lvs, drc, routing (0 violations, opens and
shorts) and clocks, and ended `SIGNOFF OPEN` on the electrical check
alone: 2,620 pins over the slew limit, all on the hops over the lower row.
Flat timing (+13.0 ps) and the partition's budgets (+7.7 ps) pass. The
top is therefore not signed off, and no whole `make signoff` has judged
this commit.

The RTL is frozen at commit `59d9f00`: later RTL changes need a reason
from a report, a review or a failing test. Commit `c2a519d` renamed two
register arrays of the partition after the sign-off register comparison
paired them wrongly, with the same function and the same synthesized
size. Commit `f80349a` changed the top's ring node after the new reset
tests failed: a top write refused across a core reset could still take
effect (Volume Persistence Filter Specification, section 12.4). Commit
`268aee9` changed it again after a new reset_ring case failed: the data
word of a frame whose header fell in the ring reset left `ring_dout` alone
(VPF Interface Specification, section 5.2).

## Targets and results

The table gives each target of the specification against the latest
measured result, with the run and commit that produced it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS | +56.9 ps setup at SS, +9.3 ps hold at FF, in the partition's sign-off, which passed, as in the release | `runs/top_signoff_7.rst`, `738d073`; `runs/release_1_0.rst`, `d47add6` |
| Core clock, top | 1.0 GHz at SS | +15.8 ps setup at SS and +19.5 ps hold at FF in the sign-off run of `738d073` (+15.6 ps and +12.3 ps on `268aee9`); -23.0 ps setup at SS on 28 of 32,916 ends in the release's sign-off | `runs/top_signoff_7.rst`, `738d073`; `runs/release_1_0.rst`, `d47add6` |
| Top routing | no marker | sign-off of `738d073`: lvs, drc and routing pass, with no judged DRC marker, 0 routing violations, no open and no short; the release had 480 markers, 7 shorts and 14 DRC markers | `runs/top_signoff_7.rst`, `738d073`; `runs/release_1_0.rst`, `d47add6` |
| Top global route | no overflow | 20 gcells over after the route stage's repair, at one mouth of the row channel (5 on `268aee9`); the detailed router ends without a marker | `runs/top_signoff_7.rst`, `738d073` |
| Slew, top | at most 320 ps | 2,620 pins over at SS in sign-off, worst 0.691 ns, all on the hops over the lower row; 2,581 on `268aee9`, 1,910 in the release | `runs/top_signoff_7.rst`, `738d073`; `runs/top_hops.rst` |
| Static IR drop, partition | at most 1.0% | 0.34% VDD, 0.44% VSS | `runs/top_signoff_7.rst`, `738d073` |
| Static IR drop, top | at most 2.0% | 1.54% VDD, 1.50% VSS on the layout of `738d073`, each partition at the 71.77 mW of its own run (the same on `268aee9`) | `runs/top_signoff_7.rst`, `738d073` |
| Throughput | 48 cycles a brick a lane (16 columns) | 43.25 (workload), 43.90 (NX = 8), 43.99 (NX = 16) | bench, `59d9f00`; the twelve runs pass at `f80349a` |
| Crossbar round trip | equal for every bank, at most 8 cycles | 8 cycles flop to flop (7 at the lane ports) for all 64 lane-bank pairs, own banks included, on RTL; the RTL assertions of `e46209a` check it in every testbench run, and the sign-off bench and gate simulations of both levels passed with them | `runs/release_1_0.rst`, `d47add6`; `runs/top_signoff_3.rst`, `45c0511` |
| Partition size | 25,000 cells (estimate) | 49,582 cells, 19,801 flops after synthesis | synthesis of `3dea623` |
| Top size | 17,000 cells (estimate) | 39,801 cells, 13,777 flops after synthesis | synthesis of `268aee9` |
| SLVT share | at most 25% | 2.14% of the routed partition (`268aee9`); 0% of the top's own cells (0 of 85,640), 1.87% of the block | `runs/top_signoff_7.rst`, `738d073`; `runs/top_signoff_6.rst`, `268aee9` |
| Partition aspect | 1.5 to 2.0 | 1.50 (153.6 x 230.6 um) | `runs/top_second_pass.rst` |
| Top aspect | 1.0 to 1.3 | 1.14 (661.6 x 579.4 um) | `runs/top_second_pass.rst` |
| Channels | at most 12 um | 11.68 um and 11.92 um | `runs/top_second_pass.rst` |
| Partition utilization | 53% at start | 55% at placement, 60% routed | `runs/top_second_pass.rst` |
| Idle power ratio, partition | at most 15% (of the block) | 37.08% with the partition clock running, 0.21% with it stopped at the top's gate | `runs/top_signoff_6.rst`, `268aee9` |
| Idle power ratio, block | at most 15% | 11.70%, the top and all eight partitions each from its own netlist, parasitics and activity; bank-read clocks from -20.6 to +42.9 ps of the top's registers at SS (+0.5 to +69.4 ps on `268aee9`, -29.8 to +29.8 ps in the release, estimates on the typical SRAM view) | `runs/top_signoff_7.rst`, `738d073` |
| Scan shift | every chain | 5 of 5 partition chains (`268aee9`) and all 33 top chains (`738d073`) pass | `runs/top_signoff_7.rst`, `738d073`; `runs/top_signoff_6.rst`, `268aee9` |
| Flat timing across levels | met | met in both modes: +13.0 ps setup at func SS, +9.2 ps hold at FF (-7.2 ps on `268aee9`, -11.4 ps in the release) | `runs/flat_timing.txt`, `runs/top_signoff_7.rst`, `738d073` |
| Partition budgets | from the top's layout | written one port at a time; the routed partition meets them by +7.7 ps in func (`bin_data`) and +112.0 ps in shift; 20 of 39 port groups need more than the partition's own port delays (`bin_data` 738 ps against 650) | Volume Persistence Filter Specification, section 11; finished top of `738d073`, `make partition-budget-slack` |
| CI time | about 20 minutes | 1,022 s (17.0 minutes) in the CI run of the last landing | CI of `cb81436` |

## Known weaknesses

- The upper row's wires cross the lower row as straight M7 hops of at
  least 241 um between two repeaters, where no cell can stand. On the
  sign-off extraction a hop meets the slew limit only with free tracks on
  both sides, and the 1,263 hops of a column do not fit over a partition
  that way, so 2,620 pins stay over the limit on the layout of `738d073`
  (worst 0.691 ns). Closing
  them needs a repeater site over the lower row, fewer wires across it or
  a band of the upper row's own, each an RTL change in both levels
  (design review V2 and Q1 to Q3). This is the one check of the sign-off
  command that keeps the top from sign-off.
- Release 1.0 misses setup at SS by 23.0 ps and leaves shorts and DRC
  markers in sign-off. No whole `make signoff` has judged a later layout.
- The layout of `738d073` was signed off with `make signoff-lane` and
  `make signoff-top`, in that order, in one build; no whole `make
  signoff` from a clean clone has judged it.
- The partition's own port delays are looser than the finished top of
  `738d073` needs on 20 of 39 port groups (Volume Persistence Filter
  Specification, section 11). The partition was signed off against its
  own constraints; its routed layout meets the budgets that the top's
  layout gives, one port at a time, by 7.7 ps at the least.
- The top's clock tree is balanced on estimated wires, on which its
  registers came out about 30 ps later against the partitions' registers
  than on the extraction. The first ECO round measures the gap on the
  extraction and delays the branch of the top's registers by a buffer
  (8.9 ps left at SS on `738d073`). The global route after the route
  stage's repair overflows 20 gcells at one mouth of the row channel,
  which the detailed router clears.
- The partitions' SRAM clocks lie from -20.6 to +42.9 ps of the mean of
  the top's registers at SS on the layout of `738d073` (-29.8 to +29.8 ps
  in the release), estimates on the typical SRAM view. The sign-off
  clocks check, which judges the port registers against their
  partitions' latency, passes.
- The reset_ring frames at the release of a ring reset carry data words
  that decode as requests to unused nodes, so a stray word taken by a
  lane node is not shown by that run, and no write is sent there.
- The crossbar bench on the layout's netlists (`make xbar-gates`) has no
  result: its first build ran out of memory while other runs shared the
  machine, and a second was still elaborating the two netlists after
  78 minutes (14.7 GB) when it was stopped. The RTL assertions of commit `e46209a` check the round trip in
  every run of the sign-off testbench, and the sign-off bench and gate
  simulations of both levels passed with them. Assertions of `top_out` and `top_dma` fire at the first edge
  of four of 46 runs from random start states, before the first reset.
- The top synthesizes to 39,801 cells and the partition to 49,582, against
  planned sizes of 40,000 and 50,000 as corrected from the first synthesis
  (`runs/size_columns.rst`). Neither was padded or cut.
- With its clock running, an idle partition draws 37.08% of its workload
  standard-cell power, so `make idle-power-lane` fails (a listed miss of
  `make signoff`, where the partition's scan shift and SLVT share are
  steps of their own with no pending row). The block meets its
  idle budget only through the top's partition clock gates.
- The detailed router stopped at a time limit until commit `ec7b248`, so
  two builds of the same inputs differed (722 and 652 markers). It now
  stops after a fixed number of iterations.
- The partition's mutation run leaves one survivor, `u_out_buf.busy` stuck
  at 0, which cannot be seen at the block's ports; the lane unit testbench
  (`make unit`) catches it, but that bench is not part of the sign-off
  configuration. The top's surviving control mutant is equivalent to the
  RTL, by the argument of the specification's section 12.4.
- The bench's twelve runs take about 150 s on one core (80 s in the
  sign-off build), against the 40 s that it aims at.
- CI took 17.0 minutes on the last landing. The top's mutation and
  coverage run sets that time.
- `make signoff` took 4 h 56 min for release 1.0. In the build of
  `738d073` the top's back end from its route stage took 23 min, its
  sign-off 3 h 6 min, most of it in the routing check's strips, which run
  one at a time, and `make measure-top` 108 min beside it.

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
(lock, design, bench, mutants, coverage), the partition's flow to global
placement with its floorplan check, the proof that the placed partition
equals its RTL, and the early sign-off checks of both levels. The steps run
side by side on fixed cores. A step whose name is a row of
`signoff/pending` is reported as a listed miss and does not fail the run.

Other targets:

| Target | Result |
|---|---|
| `make bench` | every testbench run in Verilator |
| `make unit` | the nine unit testbenches |
| `make xbar` | crossbar round trip of every lane-bank pair on RTL |
| `make xbar-gates` | the same on the layout's netlists |
| `make fourstate` | four-state run: no control output unknown after reset |
| `make model` | Murphi models of the slab rotation (outside CI) |
| `make lane-backend` | routed partition, GDS and views |
| `make top-groute` | top level to global route, to judge a floorplan |
| `make top-backend` | routed top level after its ECO stage, GDS and views |
| `make flat-timing` | timing of both levels with extracted parasitics |
| `make partition-budgets` | the partition's port budgets from the top's layout, as constraints |
| `make partition-budget-slack` | the routed partition timed against those budgets, in both modes |
| `make measure-lane`, `make measure-top` | scan shift, SLVT share and idle power of each level |
| `make signoff` | every level rebuilt and signed off, one sign-off at a time, then the own checks; the figures go to `runs/signoff.csv` |
| `make pin-order` | the west and east pin order of the integration notes, from the floorplan script |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, and the partition's budgets |

`build/` holds every result and is never committed.

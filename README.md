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

![Routed top level: eight partitions above the logic band, the upper row's wires on M7 over the lower row](runs/vpf_top_routed.png)

The design is **not signed off**. The partition is routed and has had
whole sign-off runs, the last on the layout of commit `2c5d1ce`
(`runs/lane_signoff_3.rst`), which ended `SIGNOFF OPEN` with 25 checks
passed and its rtl comparison open. That comparison passes on the
partition rebuilt from the renamed RTL of commit `c2a519d`
(`runs/lane_rtl_names.rst`), which has had no whole run yet. The top is
routed with the partitions' abstracts, and its first whole sign-off run
ended `SIGNOFF FAIL` with 16 checks passed (`runs/top_signoff_1.rst`).

Since then the top's floorplan keeps repeater rows in the upper row's
channels and the row channel (`runs/top_repeater_rows.rst`). Judged at
global route it reached -124.6 ps with 192 gcells over, against -561.3 ps
and 468 for the routed floorplan, but its route stage lost slew and setup
on the hops that the router took down the lower channels on M3. No layout
of it is routed, so the top's sign-off figures below are still those of
the earlier floorplan. Every open item stands in `signoff/pending` with
its figure.

The RTL is frozen at commit `59d9f00`: later RTL changes need a reason
from a report, a review or a failing test. Commit `c2a519d` renamed two
register arrays of the partition after the sign-off register comparison
paired them wrongly, with the same function (all bench runs pass) and the
same synthesized size.

## Targets and results

The table gives each target of the specification against the latest
measured result, with the run and commit that produced it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS | +21.5 ps setup at SS, +5.9 ps hold at FF, routed and extracted by the flow | `runs/top_second_pass.rst`, `2c5d1ce` |
| Core clock, partition (renamed RTL) | 1.0 GHz at SS | +56.9 ps setup at SS, +9.3 ps hold at FF in the sign-off slack check (run alone), electrical and clocks pass, 0 router markers | `runs/lane_rtl_names.rst`, `c2a519d` |
| Core clock, top | 1.0 GHz at SS | -347.3 ps setup at SS on 102 ends into the upper partitions; hold met | `runs/top_signoff_1.rst`, `10e0e37` |
| Top routing | no marker | 3,039 router markers, 453 shorts; 2,071 and 290 after the reroute stage (trial) | `runs/top_second_pass.rst`, `runs/top_signoff_1.rst` |
| Static IR drop, top | at most 2.0% | 6.78% VDD, 9.55% VSS | `runs/top_signoff_1.rst`, `10e0e37` |
| Top global route | no overflow | 468 gcells over before the detailed route | `runs/top_second_pass.rst`, `fc9ac1b` |
| Top global route, repeater rows | no overflow | 192 gcells over, WNS -124.6 ps at SS (ideal clocks); not routed | `runs/top_repeater_rows.rst`, `5a74d7f` |
| Throughput | 48 cycles a brick a lane (16 columns) | 43.25 (workload), 43.90 (NX = 8), 43.99 (NX = 16) | bench, `59d9f00` |
| Crossbar round trip | equal for every bank, at most 8 cycles | 8 cycles, flop to flop, for all 64 lane-bank pairs | `make xbar`, `59d9f00` |
| Partition size | 25,000 cells (estimate) | 49,582 cells, 19,801 flops after synthesis | synthesis of `2c5d1ce` |
| Top size | 17,000 cells (estimate) | 39,274 cells, 13,775 flops after synthesis | synthesis of `59d9f00` |
| SLVT share | at most 25% | 2.06% of the routed partition of `51f9c4a` | `runs/lane_measure.rst` |
| Partition aspect | 1.5 to 2.0 | 1.50 (153.6 x 230.6 um) | `runs/top_second_pass.rst` |
| Top aspect | 1.0 to 1.3 | 1.14 (661.6 x 579.4 um) | `runs/top_second_pass.rst` |
| Channels | at most 12 um | 11.68 um and 11.92 um | `runs/top_second_pass.rst` |
| Partition utilization | 53% at start | 55% at placement, 60% routed | `runs/top_second_pass.rst` |
| Idle power ratio, partition | at most 15% | 40.2% with the partition clock running, 0.20% with it stopped at the top's gate | `runs/lane_measure.rst` |
| Idle power ratio, block | at most 15% | 11.60% (estimate: top measured, partitions from `u_lane0`) | `runs/top_measure.rst`, `10e0e37` |
| Scan shift | every chain | 5 of 5 partition chains and all 33 top chains pass | `runs/lane_measure.rst`, `runs/top_measure.rst` |
| SLVT share, top | at most 25% | 0% of the top's own cells | `runs/top_measure.rst` |
| Static IR drop, partition | at most 1.0% | passes the sign-off ir check | `runs/lane_signoff_2.rst` |
| Flat timing across levels | met | -270.6 ps setup at SS (func), hold met (+2.4 ps at FF), shift met | `runs/flat_timing.txt`, `fc8410b` |

## Known weaknesses

- The top's crossbar and stream paths into the upper row miss the clock at
  SS. The repeater rows now give those wires sites beside the upper pins
  and in the row channel, but the global router still takes many of the
  hops from the row channel to the band down the lower column channels on
  M3 instead of M7 over the partition, where repair cannot meet the slew
  limit (design review Q1 to Q3).
- The top's detailed route leaves 3,039 markers with 453 shorts at the top
  of the band beside the channel mouths and the hub, and its static drop
  is 6.78% and 9.55% against 2.0%, at cells beside the funnels.
- The top's clock tree reaches the partitions' clock pins over a spread of
  about 140 ps at SS, and the upper row's clock pins see a slow edge over
  the same unbuffered run.
- The equivalence check of the placed partition against the RTL ends
  undecided in CI. The sign-off register comparison now pairs every
  register (`runs/lane_rtl_names.rst`), but 26 points of the SAD adder
  trees rest on random cycles there.
- The top synthesizes to 39,274 cells and the partition to 49,582, against
  planned sizes of 40,000 and 50,000 as corrected from the first synthesis
  (`runs/size_columns.rst`). Neither was padded or cut.
- With its clock running, an idle partition draws 40.2% of its workload
  standard-cell power, mostly in 4,005 flops on ungated clock branches and
  in the clock tree. The block meets its idle budget only through the top's
  partition clock gates.
- The top's mutation run kills 30 of 30 mutants and 19 of 20 control
  mutants. The survivor reloads the slab count of a volume from that same
  volume's entry of the geometry store, which the fill cannot overwrite in
  time, so no input tells it apart. The partition's run leaves one
  survivor, `u_out_buf.busy` stuck at 0. It cannot be seen at the block's
  ports, because the top is itself active while a brick waits in a lane's
  output buffer (Volume Persistence Filter Specification, section 12.4).
  The lane unit testbench catches it, but that bench is not part of the
  sign-off configuration.
- The bench's twelve runs take 33 to 49 s in the sign-off build,
  depending on the machine's load, against the 40 s that it aims at. About
  two thirds of the simulated time is the ring writes that load the tables.
- CI takes about 32 minutes against the 20 it aims at (a clean clone with
  an empty HOME at commit `e9c3f75`, 7 passed and the undecided
  equivalence listed): the top's mutation and coverage run takes about 14
  minutes, the undecided equivalence job 9 and the partition's early
  sign-off 4.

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
(lock, design, bench, mutants, coverage), the partition's flow to global placement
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
| `make top-groute` | top level to global route, to judge a floorplan |
| `make top-backend` | routed top level and its GDS |
| `make flat-timing` | timing of both levels with extracted parasitics |
| `make signoff` | every level rebuilt and signed off, then the own checks |
| `make pin-order` | the west and east pin order of the integration notes, from the floorplan script |
| `make handoff` | the partition's GDS, LEF, Liberty, netlist, SPEF and SDC |

`build/` holds every result and is never committed.

======================================================
Top placement trials on a stand-in partition abstract
======================================================

The top flow (synthesis, floorplan, power grid, global placement with
repair and global route) was first run before the partition's own abstract
existed. The partition was given a stand-in LEF and Liberty view built from
its outline and port list (specification, section on the lane ports): pins
of the crossbar, slab flags, lane number and ring on the east long edge in
the south quarter, all other pins on the south edge, supply pins on M6, and
port timing at the plan's budgets (an input due 650 ps after the clock, an
output ready 300 ps after it). Every figure below rests on that stand-in
and on ideal clocks at the SS corner, so it is an estimate. None of these
runs is the reference for the top.

1. Runs
-------

The runs below decided the floorplan details and the findings that follow.

=====  ==================  ==============  ==========  ==========  =========  ===========
Run    Partition, band     Top RTL cells   Place WNS   Place TNS   Route WNS  Route
                                           (ps)        (ns)        (ps)       overflow
=====  ==================  ==============  ==========  ==========  =========  ===========
r1     122 x 245, 70 um    32,419          -167.5      -14.5       -607.4     426,017
r2     140.5 x 280.8, 70   32,401          -326.1      -190.6      -761.1     500,818
r3     140.5 x 280.8, 100  37,803          -74.1       -5.6        -561.4     619,292
r4     140.5 x 280.8, 70   38,470          -416.8      -289.8      -646.8     192,388
r5     140.5 x 280.8, 70   37,782          -750.7      -198.8      -449.0     13,392
=====  ==================  ==============  ==========  ==========  =========  ===========

The overflow is the router's total congestion over M2 to M7 in its final
report. The partition outline of r2 and r3 follows the partition's resized
floorplan settings. Between r2 and r3 the top RTL gained per-column copies
of the broadcast registers, so r3 differs from r2 in both the band and the
RTL. r4 takes the rows out of the two column channels between crossbar
edges, and r5 out of all three column channels. Placement timing uses the
mean wire of the kit's estimate, which overstates the long M7 runs of r4
and r5; global-route timing reads the routed layers.

2. Timing
---------

At placement every failing endpoint of r1 and r2 is a single-stage
broadcast from the west edge to the farthest partition (lane 5, upper row,
column 4), for example::

  -167.5 clk u_in.bin_data_q[86] -> u_lane5/bin_data[86]
  -111.0 clk u_dma.hfill_data_q[12] -> u_lane5/hfill_data[12]

With per-column broadcast copies (r3) the broadcast paths rose to about
-48 ps and the worst paths became the crossbar hops of the farthest
partitions to and from the hub::

  -74.1 clk u_lane5 -> u_xbar.return_data_q[1017]
  -47.5 clk u_xbar.return_data_q[614] -> u_lane4

Once the column channels admit no repeater (r5), the crossbar hops of the
upper row fail at global route, with about 300 um on M7 over the lower row
and no repeater site on it. Of the 200 worst endpoints of r5, 179 are
u_xbar.return_data_q::

  -449.0 clk u_lane4 -> u_xbar.return_data_q[974]
  -418.5 clk u_lane5 -> u_xbar.return_data_q[561]
  -358.5 clk u_lane3 -> u_xbar.return_data_q
3. Congestion
-------------

In every run the overflow lies in the two column channels between crossbar
edges and in the row channel, not in the band. Each such column channel
faces four crossbar edges (4 x 334 pins) and offers about 740 vertical
tracks on M3, M5 and M7 in 11.6 um. In r3, 706 nets crossed the middle of
the west crossbar channel, 653 of them between repeaters that repair had
placed in the channel, while M7 over the partitions stayed at 24% use. The
row channel carried long horizontal runs of 2,505 nets in r2, mostly the
8-sink broadcast trees (hfill, bin) and the gathers of the upper row.

Without rows in the crossbar channels (r4) the overflow fell to 192,388
and moved to the centre column channel, whose repeaters drew the upper
row's wires in turn. Without rows in any column channel (r5) it fell to
13,392, spread over the mouths of the crossbar channels and the gcells
along the partitions' pin edges.

4. Decisions
------------

- Lanes 0 to 3 stand in the west half and lanes 4 to 7 in the east half,
  as the gather stages group them. The ring runs between neighbours but for
  one hop across the centre.
- The channels are hard placement blockages during global placement, which
  keeps the logic in the band. A placement region for the band was tried
  first and refused: a region closes its rows to every cell outside its
  group, the repair buffers included.
- The column channels lose their rows and stay blocked, so that no
  repeater pins the upper row's wires into them (r4, r5). The row channel
  admits repeaters and clock buffers (soft blockage), and the upper row's
  wires run on M7 over the lower row.
- The crossbar hops of the upper row need the spare crossbar cycles as a
  register on the wire, in the band below each column, not as a second
  stage at the hub. That is an RTL change and was not made here.
- Setup repair at placement moves and copies no cells, after r2 left 147
  logic cells in the channels.

5. Checks
---------

The floorplan check was run on the placed r2 layout with the orientation of
u_lane1 changed from FN to N, and failed as it must::

  FAIL u_lane1 in column 2 is N, not FN
  check_top_floorplan: FAIL

Not run here: clock tree synthesis, detailed routing, extraction and any
sign-off check.

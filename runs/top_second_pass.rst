.. ---------------------------------------------------------------------------
.. top_second_pass.rst : top floorplan rework, route and back end
.. ---------------------------------------------------------------------------

Top Second Pass
===============

The first pass of the top left 16,647 gcells of global-route overflow at
the mouths of the two crossbar channels (record Top First Pass: Placement
and Global Route). This pass reworked the floorplan until the global route
was nearly clear, then took the top through scan stitching, the clock tree,
repair and detailed routing. Each trial below is the global route of the
placed top (the make target top-groute, ideal clocks, SS, functional mode,
4 threads) unless the table says otherwise, and changes one thing against
the row above it.

1. Global route trials
----------------------

The table gives the overflow that the router reported after its last
round, in gcells, for each floorplan.

====  ==========================================================  ==============  ==========================
No.   Floorplan                                                   Overflow        Where
====  ==========================================================  ==============  ==========================
1     columns mirrored in pairs, band 70 um (first pass)          16,647          two channel mouths, hub
2     every column R0, 12 um east margin                          3,426           four mouths, hub
3     2 plus a region for each crossbar wire stage below its      over 20,000     band and channels
      column, and the column channels closed on M3 and M5 to
      the global router only
4     2 plus routing obstructions on M3, M5, M7 in the channels   over 20,000     obstruction edges
      beside the lower row, with and without stage regions
5     2 with the scan flops swapped in and a band of 100 um       11,309          mouths, ring and lane_id
                                                                                  nets across partitions
6     5 with the ring pins at the north end of the partition's    2,429           four mouths
      east edge, a 6 um north margin and lane_id ties for each
      partition
7     6 plus routing obstructions beside the lower row            over 20,000     obstruction edges
8     6 plus a funnel without cells below each channel mouth      1,399           mouths, 2 tracks at most
====  ==========================================================  ==============  ==========================

Trials 3, 4 and 7 show that the global router routes through capacity
that is closed to it rather than take the longer way over the lower row on
M7, and report the result as overflow. In trial 5 the ring hops and the
two lane_id tie nets, which ran between the partitions, were sent straight
over the partitions, where no horizontal layer is free:

::

  _016780_ ( u_lane5 ring_din[12] ) ( u_lane4 ring_dout[12] )
  _043781_ ( u_lane6 lane_id[0] ) ( u_lane5 lane_id[1] ) ( u_lane4 lane_id[1] ) ...

Trial 8 is the floorplan of specification section 10 but for the
partition's aspect, which section 3 below changed.

2. Clock tree
-------------

The tree builder takes each partition's clock pin as a sink with the
insertion delay of its timing view (279 to 341 ps at SS, 160 to 229 ps at
FF), so it balances the top's registers to the partitions' registers. On
estimated wires at the tree stage it did so to within a few picoseconds
for the lower row, but the global route of the first complete run read the
partition clock pins about 70 ps earlier and the top's registers about
150 ps later than the estimate, 254 ps apart in all::

  clkbuf_leaf_247_clk/Y ... u_xbar.return_data_q[462]$_DFF_P_/CLK   874.7 ps
  clkbuf_leaf_0__018651_/Y ... u_lane3/clk                            319.5 ps

The tree is now evened out once more on the global route's wires, and
clock wires are estimated on M6 in place of M5. A hand-built branch from
each clock gate to its partition, matched in buffer count and wire length,
with its last buffer in rows of the row channel below each upper
partition's pins, was tried once and did not balance better: the branches
reached the lower row 90 ps later than the upper at SS. It was taken out.

3. Detailed route
-----------------

The first detailed route of the whole top (floorplan 8, partition of
aspect 2.0) stopped after three rounds with 40,403 markers, and the router
gave its cause::

  [WARNING DRT-9910] 40425 violations are left after 3 rounds; this layout does not close.
  [INFO DRT-9984] Why: the count falls too little from its peak (17484 to 30922 in 14 passes).
  Cure: fewer wires over blocks (most over u_lane0)

Nearly all markers lay on the two rows of partition south pins, at
y = 100.224 and 377.856 um: shorts on M6 and M5, V6 cut spacing and M6
end-of-line keep-outs. Extraction then refused the layout (RCX-0577, 4,296
faults). Two causes were found. The 963 south pins stood on every second
M5 track, so the vias that took the upper row's stream wires up to M7 sat
on neighbouring M7 tracks, 0.032 um apart against the V6 spacing of
0.034 um. And the partition abstract closed M1 to M6 over the whole die,
0.023 um past its edge and over its pins, so that every via at a pin
touched the obstruction. The partition was widened to an aspect of 1.5,
with its south pins three tracks apart, and its abstract now keeps the
shapes within 2 um of its boundary. With the wider partition alone the
count after the first round was 58,968, still on the pin rows; the
abstract was the larger cause.

Net layer ranges were also tried: M6 and M7 alone for the upper row's
partition nets and M2 to M6 for the lower row's cut the global route to
401 gcells over capacity, but the detailed router stopped at 176,419
markers (84,383 nets met in more places than its rounds could part). A
range of M4 to M7 for the upper row alone crowded the band's top edge.
Neither is kept.

With both changes the top (commit ``fc9ac1b``, 69,148 cells placed, 74,734
after repair) routed globally with 468 gcells over capacity, and the
detailed router came down from 47,301 markers in its first round to about
2,200 by the sixth and stayed there until its time limit, ending with
3,039: 1,166 end-of-line keep-outs, 610 metal spacings, 508 end-of-line
spacings, 453 shorts and 221 cut spacings. Nearly all lie at the top of the
band between x = 300 and 400 um, beside the hub below the mouth of the
centre channel, and near the mouths of the other two column channels.
Extraction keeps its result despite the shorts, so the layout could be
timed; the shorts remain a miss.

4. Routed top
-------------

The table gives the routed top's figures from the flow's own extraction.

============================  ===========================================
Item                          Figure
============================  ===========================================
Setup, func, SS               -270.6 ps, TNS -4,721 ps
Hold, func, FF                +12.7 ps
Setup, func, FF               +166.3 ps
Router markers                3,039, of which 453 shorts
Cells                         1,708,430 with fillers and taps
Top registers, clk, SS        mean 607.7 ps, 597.3 to 617.6
Partition clock pins, SS      247.3 to 336.6 ps
Top registers, clk, FF        mean 367.8 ps
Partition clock pins, FF      164.8 to 207.5 ps
Port registers                within 10.0 ps of the mean at SS, 5.4 at FF
============================  ===========================================

With the partitions' own mean register latency (317.4 ps at SS and
187.1 ps at FF, from the partition's extracted tree), the partitions'
registers lie 43 ps earlier to 46 ps later than the top's at SS, and 16 ps
earlier to 27 ps later at FF, against the 30 ps of the specification.

The flat timing across both levels (``make flat-timing``,
``runs/flat_timing.txt``) reads the top's and the eight partitions'
SPEFs: setup fails at SS in the functional mode by 270.6 ps on 90 ends, all
hops between the hub or the broadcast and an upper partition, such as::

   setup -270.6  u_xbar.request_data_q[26]$_DFF_P_/QN -> u_lane2/u_bank.breq_data_q[0]$_SDFF_PP0_/D
   setup -168.1  u_in.bin_info_q[64]$_DFFE_PP_/QN -> u_lane4/u_in_buf.bin_info_q[0]$_DFF_P_/D

Hold is met at both corners (+2.4 ps at FF), and both corners of the shift
mode are met. The upper partitions' inputs cross about 240 um from the band
with no repeater site, and part of them run on M3 and M5 in the column
channels (design review V1 and V2).

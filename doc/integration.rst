.. ---------------------------------------------------------------------------
.. integration.rst : what chip integration needs from the filter
.. ---------------------------------------------------------------------------

===============================
VPF Chip Integration Notes
===============================

1. Design
=========

``vpf_top`` is delivered as one hard block with eight instances of the
hardened partition ``vpf_lane`` inside it. It sits between the beamformer,
which drives ``vol_`` on the block's west edge, the SoC's DMA, which drives
``fill_`` on the west edge and takes ``spill_`` on the east edge, and the
renderer, which takes ``filt_`` on the east edge. The register ring, the
clocks, the resets and the scan ports enter on the south edge. The function
and the floorplan are given in the Volume Persistence Filter Specification,
and the port behaviour in the VPF Interface Specification. This document
gives what the SoC must provide and what it receives.

The block's main figures for integration are listed below. The outline
follows from the partition outline (Volume Persistence Filter
Specification, section 10.2).

======================  ================================================================
Item                    Value
======================  ================================================================
Outline                 661.554 x 579.420 um, aspect 1.14
Signal pins             1,145, on M4 (west and east edges) and M5 (south edge)
Routing                 M1 to M7 for signals, M8 and M9 for power
Supply pins             VDD and VSS on M9
Clocks                  ``clk`` 1.0 GHz, ``ring_clk`` 100 MHz, asynchronous to each other
Core corner             SS, 0.63 V, 100 C for setup
SRAM macros             96 ``fakeram_256x64``, twelve in each partition
======================  ================================================================

Release 1.0 is commit ``d47add6``, whose ``make signoff`` from a clean
clone signed off the partition and left the top open (run record Release
1.0: Whole Sign-off Run of Commit d47add6). The top is routed on its
present floorplan and passed through its ECO stage, but is not signed off,
and its open items are listed in section 11. Figures of the top in these
notes are those of release 1.0 unless a section names another commit.

2. Pins
=======

2.1 Edges
---------

Every pin sits on one edge as given below. The top floorplan script places
the pins from the synthesized netlist and the partition abstract, and the
positions below are those it writes for the 153.630 x 230.580 um partition
outline and the 100 um band (script at commit ``fc9ac1b``). Every data pin is
registered next to its pin inside the block.

=======  ======  ================  =============================  ======================
Edge     Layer   Pitch             Span                           Pins
=======  ======  ================  =============================  ======================
West     M4      0.096 um          y 4.044 to 53.868 um           520, ``vol_``, ``fill_``
East     M4      0.096 um          y 4.044 to 53.868 um           520, ``filt_``, ``spill_``
South    M5      0.192 um          x 320.748 to 340.716 um        105, ring, clocks, resets,
                                                                  scan
=======  ======  ================  =============================  ======================

The west and east pins lie inside the band of the block's own logic, which
runs along the south edge up to y = 100.224 um, so the neighbours' buses
reach them on M4 without crossing a partition.

2.2 West and east edges
-----------------------

The beamformer, the DMA and the renderer see the west and east pins in the
order below, from the south upwards, each bus from bit 0 at its south end
on every second M4 track (0.096 um). The budget is the delay outside the
block against the mean arrival of ``clk`` at the port registers. The table
is written by the top floorplan script from the data that places the pins
(``make pin-order``).

.. include:: pin_order.rst

2.3 South edge
--------------

The south pins are centred on the edge and run from west to east in the
order below.

=====================  =======  ====================
Pins                   Count    x (um)
=====================  =======  ====================
``scan_in`` 0 to 32    33       320.748 to 326.892
``scan_en``            1        327.084
``ring_din`` 0 to 15   16       327.276 to 330.156
``ring_din_valid``     1        330.348
``ring_rst_n``         1        330.540
``ring_clk``           1        330.732
``clk``                1        330.924
``rst_n``              1        331.116
``ring_dout`` 0 to 15  16       331.308 to 334.188
``ring_dout_valid``    1        334.380
``scan_out`` 0 to 32   33       334.572 to 340.716
=====================  =======  ====================

2.4 Partition pins
------------------

The partition's own pins matter only inside the block, but they fix the
top's channels and are listed for the review of the abstract. The lane
floorplan places 334 pins on the east long edge, on M4 every fourth track
(0.192 um): the 300 crossbar, slab flag and ``lane_id`` pins from
y = 2.028 to 59.436 um, nearest the crossbar hub, and the 34 ring pins
from y = 222.204 to 228.540 um. It places 963 pins on the south short edge,
on M5 tracks clear of the supply straps, mostly three tracks apart, from
x = 2.028 to 151.596 um. The groups run in the order below, as the lane
floorplan script (commit ``cb3c38c``) places them and the routed partition
abstract shows them.

======  ==========================================================================
Edge    Groups in order (east from the south, south from the west)
======  ==========================================================================
East    ``xslot``, ``xreq_valid``, ``xreq_data``, ``xrsp_valid``, ``xrsp_data``,
        ``breq_valid``, ``breq_data``, ``brsp_valid``, ``brsp_data``, ``slab_hist``,
        ``slab_reads``, ``slab_rd_done``, ``slab_wr_done``, ``lane_id``,
        ``ring_din_valid``, ``ring_din``, ``ring_dout_valid``, ``ring_dout``
South   ``bin_valid``, ``bin_info``, ``bin_data``, ``bin_free``, ``hdma_valid``,
        ``hdma_write``, ``hdma_addr``, ``hfill_data``, ``rst_n``, ``clk``,
        ``ring_rst_n``, ``ring_clk``, ``scan_en``, ``scan_in``, ``scan_out``,
        ``take_done``, ``lane_busy``, ``hspill_valid``, ``hspill_data``, ``res_req``,
        ``res_avail``, ``res_valid``, ``res_data``
======  ==========================================================================

3. Port timing
==============

The external delays below are the block's constraints in the functional
mode, measured from the mean clock arrival at the port registers. The
neighbours must meet them with their own wires and registers.

=========================================  ==============  ==============
Ports                                      Input delay     Output delay
=========================================  ==============  ==============
``vol_``, ``fill_`` (``tready`` out)       450 ps          500 ps
``filt_``, ``spill_`` (``tready`` in)      450 ps          500 ps
``scan_in``, ``scan_out`` 0 to 31          450 ps          500 ps
``ring_din``, ``ring_dout`` and valids     4.5 ns          4.5 ns
``scan_in``, ``scan_out`` 32               4.5 ns          4.5 ns
All data and scan ports in ``shift``       4.5 ns          4.5 ns
=========================================  ==============  ==============

The delays are budgets at the SS corner, with the driving cell
``BUFx2_ASAP7_75t_R`` and a load of 10 fF on every output. The ring ports
and scan chain 32 are timed on ``ring_clk``, the other ports on ``clk``. The
scan chains carry no data in the functional mode, where ``scan_en`` is held
at 0, but their ports keep these budgets so that their paths stay timed.
The four streams are AXI4-Stream, and a source must hold its beat while
``tvalid`` is high and ``tready`` is low (VPF Interface Specification,
section 3.1).

4. Clocks, resets and test
==========================

4.1 Clocks
----------

The block takes two clocks, given below. They are asynchronous to each
other, and every crossing between them is a synchronized handshake inside
the block.

============  ================  ================  ===============================================
Clock         Mode ``func``     Mode ``shift``    Use
============  ================  ================  ===============================================
``clk``       1.0 ns            10.0 ns           core, crossbar, streams, DMA, partition cores
``ring_clk``  10.0 ns           10.0 ns           register ring and scan chain 32
============  ================  ================  ===============================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps. ``clk`` must run
at all times, idle or not, including during a core reset. The block
stops its partition clocks by itself when idle, behind one clock gate for
each partition near the root, so the SoC need not gate ``clk`` between
volumes. After 16 idle cycles the gates close, and a beat offered on
``vol_`` or ``fill_`` or a lane ring access opens them again. The first beat
after a wake can transfer at the fifth ``clk`` edge after ``tvalid`` rises.

4.2 Resets
----------

The two resets are active low, asserted asynchronously and released
through synchronizers inside the block. The SoC may release them at any
time relative to the clocks. Their minimum lengths are given below.

==============  ======================================  ====================================================
Reset           Minimum length                          Effect alone
==============  ======================================  ====================================================
``rst_n``       16 ``clk`` cycles with ``clk`` running  core restarts, ring nodes refuse core accesses
``ring_rst_n``  8 ``ring_clk`` cycles, running          ring frames in flight lost, core traffic continues
==============  ======================================  ====================================================

The four handshake outputs ``vol_tready``, ``fill_tready``, ``filt_tvalid``
and ``spill_tvalid`` fall as soon as ``rst_n`` falls, so no beat transfers
on the edge at which the reset arrives. ``fill_tready`` is high from the
fourth ``clk`` edge after ``rst_n`` rises. A ring access to a core register
can be refused until a few ``clk`` cycles and then up to 3 ``ring_clk``
cycles after ``rst_n`` rises, and a frame whose header is sampled at one of
the first 3 ``ring_clk`` edges after ``ring_rst_n`` rises may be lost.
Either access must be repeated (VPF Interface Specification, sections 5.1
and 5.2).

A core reset restarts the volume count of both input streams. Its pairing
rule is binding on the beamformer and the DMA. After a core reset the block
discards ``fill_`` beats until one with ``fill_tuser`` = 1 and ``vol_`` beats
until one with ``vol_tuser`` = 1, and it pairs the first volume start on
``vol_`` with the first fill start on ``fill_``. The DMA must therefore
restart at the first beat of slab 0 of a volume, with the history of the
volume that the beamformer restarts at, and mark that beat with
``fill_tuser``. The ``spill_`` and ``filt_`` streams restart with ``tuser`` = 1
on their first beats. A core reset also returns the geometry registers to
their reset values and sets COMMIT pending, so software writes the geometry
again before the DMA offers the first fill. The weight tables keep their
contents through a core reset and are unknown after power-up.

4.3 Scan
--------

The block has 33 scan chains and shifts at 100 MHz in mode ``shift``, with
``scan_en`` = 1. Chain 4i+j runs through the top's own ``clk`` flops into
chain j of lane i, and from there through more top flops to its
``scan_out``. The flops at the tail keep the wire from an upper partition
within one cycle in the functional mode, where the scan ports have the
stream budgets. Chain 32 is the ``ring_clk`` chain through the top and
every partition, from ``u_lane0`` to ``u_lane7``. The chains traced on the
routed top of the earlier floorplan (commit ``10e0e37``) are given below
(run record Measurements of the Routed Top, section 1).

========  ============  ======================  ====================  ==============
Chains    Clock         Top flops               Partition flops       Length
========  ============  ======================  ====================  ==============
0 to 31   ``clk``       212 or 213 at each end  4,930 or 4,931        5,355 to 5,357
32        ``ring_clk``  162                     78 in each partition  786
========  ============  ======================  ====================  ==============

All 172,179 scan flops of the block lie on a chain, and every chain passed
the scan shift simulation. The kit's scan flop has an inverting output
only, so a chain returns its data inverted at ``scan_out`` when it holds an
odd number of flops and inverters. The stitching stage lists the length
and parity of each chain. The two reset synchronizers keep their
asynchronous reset and stay off the chains. ``scan_en`` must be 0 in
functional mode, where every clock gate follows its idle enable.

5. Register ring host
=====================

The ring host on ``ring_clk`` must follow the rules below. The frames and
registers are given in the VPF Interface Specification, section 4.

- At most one request is outstanding. The next request is sent only after
  the response has left ``ring_dout``.
- A response leaves ``ring_dout`` within 64 ``ring_clk`` cycles of the
  request header, or 128 for a broadcast to every lane (node 15), including
  a wake of the partition clocks. A host that waits longer takes the frame
  as lost to a ring reset and repeats it.
- Every response is checked for the refused bit (header bit 9). A refused
  access had no effect and is repeated once the core is out of reset,
  which STATUS bit 1 of the node shows. A refused broadcast write took
  effect in every lane but those whose STATUS bit 0 is set.
- The geometry of a volume (GEOM_NX, GEOM_NY, GEOM_NS) is written, with
  every response received, before the DMA raises ``fill_tvalid`` for the
  first fill beat of that volume, and after the first fill beat of the
  volume before has transferred.
- New weight tables and thresholds are written only while COMMIT reads 0.
  COMMIT is then written with 1, and its response is received before the
  beamformer offers the first beat of the volume that must use them.

6. Starting a volume
====================

After power-up, or after both resets, software and the neighbours start the
first volume in the order below.

1. Run ``clk`` and ``ring_clk``. Hold ``rst_n`` and ``ring_rst_n`` low for
   their minimum lengths and release them.
2. Read STATUS (address 0xFF) of node 0 until bit 1 reads 0, so that the
   core is seen out of reset.
3. Write WT_SHADOW[0] to WT_SHADOW[63] and THRESH_SHADOW of every lane
   node, 1 to 8. Words common to all lanes can be written once to node 15,
   which writes them into every lane.
4. Write GEOM_NX, GEOM_NY and GEOM_NS of node 0.
5. Write COMMIT with 1. COMMIT is already pending after a core reset, so
   this write has no further effect, but it keeps the sequence the same for
   later volumes.
6. Read STATUS of every node and check that bit 0 (refused) is 0, or clear
   it by writing 1 and repeat the refused writes.
7. Let the DMA offer the fill of slab 0 with ``fill_tuser`` = 1 on its first
   beat, and the beamformer the volume with ``vol_tuser`` = 1 on its first
   beat. The block holds ``vol_`` until the fill engine has latched the
   geometry.

Later volumes follow without a gap. The fill of the first slab of volume
v+1 starts during the last slab of volume v, so its geometry is written
between the first fill beats of the two volumes (section 5). The DMA sends
each slab's fill in brick order and accepts each slab's spill in brick
order. A DMA that returns the spill of one volume as the fill of the next
and accepts every spill beat never stalls the block for good. A DMA that
withholds spill beats until it can send the matching fill needs a buffer
of about (NS - 2) N bricks, with N the bricks of a slab and NS the slabs of
a volume (Volume Persistence Filter Specification, section 6.4). At full
rate ``vol_`` carries 32 beats in every 48 cycles, and ``fill_`` and
``spill_`` each 4N beats in a slab of 6N cycles.

7. Outline and keep-outs
========================

The top floorplan script (``flow/top/floorplan.py``) computes the outline
and the partition slots from the size in the partition abstract,
153.630 x 230.580 um, and the derivation is given in the Volume Persistence
Filter Specification, section 10.2. The core is the whole die. The rows stop
one row (0.270 um) short of the south and north edges, so that the rails
stay inside the die (``flow/top/floorplan.tcl``). The outline and its
regions are given below, with x from the west edge and y from the south
edge.

===================  ==================================================  ==========
Region               Extent (um)                                         Width (um)
===================  ==================================================  ==========
Die                  x 0 to 661.554, y 0 to 579.420                      --
Band                 y 0 to 100.224, full width                          100.224
Lower row            y 100.224 to 330.804                                230.580
Row channel          y 330.804 to 342.720, full width                    11.916
Upper row            y 342.720 to 573.300                                230.580
North margin         y 573.300 to 579.420, full width                    6.120
Column channels      x 153.630 to 165.312, 318.942 to 330.624,           11.682
                     484.254 to 495.936, in both rows
East margin          x 649.566 to 661.554, in both rows                  11.988
===================  ==================================================  ==========

The floorplan script places the partitions at the origins below, on a
0.576 um grid so that their pins land on the top's tracks, and fixes
them. Every partition stands as drawn (R0), with its crossbar edge east.

===========  ======  ===  ================  ===========
Instance     Column  Row  Origin (um)       Orientation
===========  ======  ===  ================  ===========
``u_lane0``  1       1    0.000, 100.224    R0
``u_lane1``  2       1    165.312, 100.224  R0
``u_lane2``  2       2    165.312, 342.720  R0
``u_lane3``  1       2    0.000, 342.720    R0
``u_lane4``  3       2    330.624, 342.720  R0
``u_lane5``  4       2    495.936, 342.720  R0
``u_lane6``  4       1    495.936, 100.224  R0
``u_lane7``  3       1    330.624, 100.224  R0
===========  ======  ===  ================  ===========

Every register and logic gate of the top is placed in the band. The keep-outs
below hold the channels and the top of the band for the wires that turn
there. The first five are made by ``flow/top/floorplan.tcl``, and the last
by the procedure ``close_lower_channels`` of ``flow/top/settings.tcl``,
which the global route, clock tree, route and ECO stages call.

=========================  ==============================================  ===================================
Keep-out                   Extent (um)                                     Kind
=========================  ==============================================  ===================================
Obstructions over the      each partition outline less 0.3 um on every     routing obstruction on M2 to M6
partitions                 side
Channels and margins       every column channel, the row channel and the   hard placement blockage
                           east and north margins
Funnels                    y 72.224 to 100.224, x 117.630 to 179.312,      placement blockage, band rows split
                           282.942 to 344.624, 448.254 to 509.936 and      around it
                           613.566 to 661.554
Band-top strips            y 90.224 to 100.224, x 0 to 153.630, 165.312    placement blockage, band rows split
                           to 318.942, 330.624 to 484.254 and 495.936 to   around it
                           649.566
Row channel mouths         y 330.804 to 342.720, x 141.630 to 169.312,     placement blockage, row channel
                           306.942 to 334.624, 472.254 to 499.936 and      rows split around it
                           637.566 to 661.554
Lower channels above the   y 161.672 to 320.416, x 152.630 to 166.312,     M2 to M4 closed to the global
crossbar pins              317.942 to 331.624, 483.254 to 496.936 and      router
                           648.566 to 661.554
=========================  ==============================================  ===================================

Each funnel lies below a channel mouth, from 36 um west of it to 14 um
east of it and 28 um deep, where the crossbar wires that come down the
channel turn into the band. Each band-top strip is 10 um deep and as wide
as the lower partition above it, because that partition's stream wires and
the upper row's M7 drops both turn along the band there. The row channel
keeps no cells at each column channel's mouth either, from 12 um west of
it to 4 um east of it, where the crossbar wires turn between the row
channel and the column channels. Repeaters had gathered there, and the
router's last markers lay beside the corner of ``u_lane7``. The lower channels
are closed from 2 um above the highest crossbar pin of the lower row to
2 um below its lowest ring pin, and 1 um into the partitions beside them,
so that the upper row's wires take M5 and M7 there. The figures of that row
follow from the pins of the present partition abstract.

The lower row's column channels, the lower east margin and the north margin
have no rows and carry wires only. The upper row's three column channels,
the row channel over the full width and the upper east margin keep their
rows for repeaters and clock buffers. They stay blocked through global
placement and are opened after the first legalization by the place stage
(``flow/top/place.tcl``), so that the band's cells are placed first. The
floorplan check fails on any cell there other than a buffer, an inverter
or a tap. Rows are cut 0.5 um around every partition, taps stand every
25 um and at every row end, and the eight partition clock gates share a
region of 12 x 12 um at the centre of the band (``flow/top/floorplan.tcl``).

Signals route on M2 to M7 and clocks on M4 to M7 (``flow/top/settings.tcl``).
Every wire between the band and the upper row is cut by two repeaters, one
in the row channel and one in the band straight below it, and the hop
between them crosses the lower partition on M7 (``flow/top/hops.tcl``). The
top's layout settings hold these hops to M4 to M7.

The pin positions of section 2 and the outline follow from the partition
abstract. They change if the partition outline is resized again, and the
neighbours should take them from the top floorplan of the delivered
revision.

8. Supply
=========

The block's supply enters on M9. The grid of each level is given below,
from the top's power grid script (``flow/top/pdn.tcl``) and the partition's
flow settings (``flow/lane/config.tcl``).

=====  =========  ===========  ====================================================
Layer  Level      Width (um)   Placement
=====  =========  ===========  ====================================================
M1     both       0.018        rails along the rows
M2     both       0.018        rails along the rows
M5     partition  0.120        straps in pairs 0.072 um apart, 4.32 um pitch
M6     partition  0.288        straps in pairs 0.096 um apart, 4.32 um pitch, across
                               the full partition width, the partition's supply pins
M7     top        0.288        one strap of each supply every 10.8 um over the
                               whole outline, and one ground strap 0.6 um inside
                               the east edge
M8     top        1.6          straps at a 10.8 um pitch
M9     top        1.6          straps at a 10.8 um pitch, the block's supply pins
=====  =========  ===========  ====================================================

The band's rails reach the M7 straps through stacked vias, which keep M4
and M6 free for the east-west buses. The M7 straps land on the partitions'
M6 straps. The SoC connects VDD and VSS to the M9 straps from its own M9
or above.

The static IR drop limit of 3% per rail is shared as 1.0% within a
partition and 2.0% at the top, because the drops of the two levels add.
Each SRAM macro is taken at 2.5 mW while it is accessed. The drops measured
so far are given below.

==============================  =====  =========================================  ===========================================
Level                           Limit  Static drop                                Run record
==============================  =====  =========================================  ===========================================
Partition                       1.0%   0.44%, passes                              Fourth Sign-off Run of the Lane Partition,
                                                                                  section 2
Top, earlier floorplan          2.0%   6.78% on VDD (47.4 mV at (656.1, 70.2)),   First Sign-off Run of the Top, section 3
(commit ``10e0e37``)                   9.55% on VSS (66.9 mV at (179.9, 98.6))
Top, present grid               2.0%   1.41% on VDD (9.9 mV at (317.5, 71.8)),    Second Sign-off Run of the Top, section 3
(commit ``4659b70``)                   1.84% on VSS (12.9 mV at (154.2, 331.3)),
                                       passes
Top, row channel mouths         2.0%   1.70% on VDD (11.9 mV at (651.2, 71.8)),   Third Sign-off Run of the Top, section 1
(commit ``45c0511``)                   2.02% on VSS (14.2 mV at (657.9, 71.6)),
                                       fails on VSS
Top, east ground strap          2.0%   1.54% on VDD (10.8 mV at (76.8, 214.4)),   Fourth Sign-off Run of the Top, section 1
(commit ``aa5acef``)                   1.50% on VSS (10.5 mV at (407.4, 456.5)),
                                       passes
Top, no via on partition pins   2.0%   1.54% on VDD (10.8 mV),                    Fifth Sign-off Run of the Top, section 1
(commit ``910cb09``)                   1.50% on VSS (10.5 mV), passes
==============================  =====  =========================================  ===========================================

The top's analysis took the supply at the 61 M9 pin shapes of each net. Its
worst drops lie at rail ends beside the funnels at the top of the band. The
worst VSS rail end lay 20 um from its nearest via stack, because the strap
to the west of it fell inside the funnel. The present grid has an M7 strap
of each supply every 10.8 um in place of every 21.6 um, at half the width,
so that no rail end lies more than 10.8 um from a strap. On the layout of
commit ``45c0511`` the worst drops of both supplies lie at the east edge of
the band, in the rows just below the east funnel, beside repair buffers
there, and VSS exceeds the top's share by 0.02 points. There the east end of
every row lay 10.8 um from its last ground strap, against 5.4 um elsewhere,
so a ground strap now runs along the east edge. With it the top passes on
the layout of ``aa5acef``, whose worst nodes lie at SRAM supply pins
inside the partitions.

The power figures are given below, at TT. The SRAM figures rest on the
abstract SRAM model and are estimates. The two runs give different SRAM
power for a partition under the workload, and the difference has not been
traced. The top's figures are those of the earlier floorplan.

===================================  ================================================  ===========================================
Figure                               Value                                             Run record
===================================  ================================================  ===========================================
Partition, workload                  71.77 mW, of which 60.63 mW in the SRAMs          Fourth Sign-off Run of the Lane Partition,
                                                                                       section 2
Block standard cells, workload       241.445 mW, the top 63.395 mW and each partition  Measurements of the Routed Top, section 2
                                     22.163 to 22.310 mW
Block standard cells, idle           27.788 mW with ``clk`` running, 11.51% of the     Measurements of the Routed Top, section 2
                                     workload (limit 15%)
SRAMs of one partition               33.88 mW under the workload, 1.55 mW idle         Measurements of the Routed Top, section 2
===================================  ================================================  ===========================================

The idle figure holds with the partition clock gates of section 4.1, which
leave each idle partition its leakage alone (0.076 mW). The simulations had
no delays, so glitch power is left out.

9. Partition budgets
====================

The eight partitions are instances of one hardened block, which is built
and signed off against one set of port budgets. The partition budgets are
given in the Volume Persistence Filter Specification, section 11, Budgets.
The SoC sees the partitions only through the top's ports, so the budgets
matter to chip integration only for the review of the partition abstract.

10. Hand-off views
==================

The views are built by make from a clean checkout into the build folder.
``make lane-backend`` builds the partition's GDS, LEF and Liberty views,
and ``make top-backend`` the top's GDS, LEF and Liberty views on the routed
partition. ``make handoff`` runs both and copies the GDS, LEF, Liberty
views, netlist, SPEF and constraints of each level into
``build/handoff/vpf_lane/`` and ``build/handoff/vpf_top/``. The table below
gives the target and the file of each view. The constraints are committed
sources, and the DEF files are not copied.

====================  =========================  =================================================
View                  Make target                File
====================  =========================  =================================================
Partition GDS         ``lane-gds``               ``build/vpf_lane/final.gds``
Partition LEF         ``lane-views``             ``build/vpf_lane/vpf_lane.lef``
Partition Liberty     ``lane-views``             ``build/vpf_lane/vpf_lane_SS.lib``, ``_TT.lib``,
                                                 ``_FF.lib``
Partition netlist     ``lane-finish``            ``build/vpf_lane/final.v``
Partition SPEF        ``lane-finish``            ``build/vpf_lane/final.spef``
Partition DEF         ``lane-finish``            ``build/vpf_lane/final.def``
Partition SDC         none                       ``constraints/vpf_lane_func.sdc``,
                                                 ``constraints/vpf_lane_shift.sdc``
Placed partition      ``lane-abstract``          ``build/vpf_lane/placed_views/``
views
Top GDS               ``top-gds``                ``build/vpf_top/final.gds``
Top LEF               ``top-views``              ``build/vpf_top/views/vpf_top.lef``
Top Liberty           ``top-views``              ``build/vpf_top/views/vpf_top_SS.lib``, ``_TT.lib``,
                                                 ``_FF.lib``
Top netlist           ``top-finish``             ``build/vpf_top/final.v``
Top SPEF              ``top-finish``             ``build/vpf_top/final.spef``
Top DEF               ``top-finish``             ``build/vpf_top/final.def``
Top SDC               none                       ``constraints/vpf_top_func.sdc``,
                                                 ``constraints/vpf_top_shift.sdc``
Top synthesized       ``top-synth``              ``build/vpf_top/synth.v``
netlist
Top placement         ``top-place``,             ``build/vpf_top/place.odb``, ``groute.odb``
                      ``top-groute``
====================  =========================  =================================================

Both GDS files hold the SRAMs as empty cells, because the kit has no layout
for ``fakeram_256x64``, so the SRAM layout is merged at the chip level. The
top's GDS takes the partition's GDS and the standard cells. The Liberty
views of each level are written from its routed and extracted layout, one
a corner. The netlists leave out fillers and taps. The top is synthesized
against the partition's routed views, or in continuous integration against
the placed views.

A checkout builds the top from its present floorplan, routed and passed
through its ECO stage (section 11). ``make handoff`` was run on the layout
of commit ``4659b70`` and gathered every view of both levels, but no run
record checks the top's LEF and Liberty views against its layout.

11. Known limits
================

The partition is signed off. The ``make signoff`` run of release 1.0 ended
``SIGNOFF PASS`` for it with 28 checks passed, +56.9 ps of setup at SS and
+9.3 ps of hold at FF. The top is not signed off. That run left the checks
below open at the top (run record Release 1.0: Whole Sign-off Run of
Commit d47add6, section 3). The top of commit ``45c0511`` repairs on the
extraction that sign-off makes and is routed without markers, and its
sign-off run gave the figures in the last column (run record Third
Sign-off Run of the Top).

===========  ==================================================  ==============================
Check        Release 1.0                                         Top of ``45c0511``
===========  ==================================================  ==============================
slack        setup at SS in the functional mode -23.0 ps on 28   passed, +19.3 ps setup at SS,
             of 32,916 ends (``u_lane4/hspill_data[185]`` to     +13.9 ps hold at FF
             ``u_dma.column_data_q[697]``); hold, the other
             corners and the shift mode met
electrical   slew over 0.32 ns on 1,910 pins at SS, worst        1,947 pins at SS, worst
             1.014 ns, on the hops between the row channel and   0.722 ns, on the same hops
             the band over the lower row
lvs          7 shorts, where the router's markers lie            passed
drc          14 markers in four spacing rules (M5.S.2, M6.S.2,   passed
             V5, V6) at the corner of ``u_lane7`` beside the
             row channel and at the top of the band
routing      480 router markers, 109 violations in the sampled   no router marker; the sign-off
                                                                 check, not finished, found
                                                                 17,107 in its first tiling,
                                                                 nearly all at partition pins
             tiles
ir           passed, 1.54% VDD and 1.84% VSS                     1.70% VDD, 2.02% VSS, fails
===========  ==================================================  ==============================

The other known limits are the following.

- Flat timing across both levels with extracted parasitics passes in both
  modes at SS and FF on the layout of commit ``738d073`` (+13.0 ps setup
  at SS, +9.2 ps hold at FF, ``runs/flat_timing.txt``). In release 1.0 it
  misses setup at SS in the functional mode by 11.4 ps on 15 ends, paths
  from the ``spill_tready`` port into ``u_dma.out_data_q``. Its SRAM paths
  rest on the typical SRAM view and are estimates.
- The upper row's wires cross the lower row on M7, where no cell can
  stand. Each now runs as one straight hop of at least 241 um between two
  repeaters, and on the sign-off extraction such a hop gives edges of 320
  to 525 ps, so 2,663 pins stay over the slew limit on the layout of
  ``910cb09`` (2,664 on ``aa5acef``, 1,947 on ``45c0511``, run records
  Fifth Sign-off Run of the Top and Top Hops over the
  Lower Row).
- The partitions' clock pins lie 45.9 ps apart at SS on the layout of
  commit ``738d073``. With each partition's own mean latency (309.9 ps),
  its registers lie -6.9 to +39.0 ps from the mean of the top's at SS, and
  8.9 ps after it on average, against the specification's 30 ps for the
  mean (flow figures of the finished top). The sign-off clocks check
  passes (run record Seventh Sign-off Run of the Top). The bank read
  clocks of the gated branches lie from -20.6 to +42.9 ps of the top's
  registers at SS and from -19.0 to +53.2 ps at FF (estimates on the
  typical SRAM view, same run record), and from -29.8 to +29.8 ps at SS
  in release 1.0.
- The partition's own port delays are looser than the finished top of
  commit ``738d073`` needs on 20 of 39 port groups (Volume Persistence
  Filter Specification, section 11). The routed partition meets the
  budget constraints written from that top, one port at a time, by
  +7.7 ps in ``func`` and +112.0 ps in ``shift``.
- The block meets its idle power limit only through the top's partition
  clock gates. An idle partition with its clock running draws 37.08% of
  its workload standard-cell power, and 0.21% with its clock stopped. The
  block idle with its clock running draws 11.73% (release 1.0).
- The sign-off register comparison of the partition rests 26 of 60,913
  compare points, the adder groups of the difference engine, on 20,000
  random cycles rather than a proof (run record Fourth Sign-off Run of the
  Lane Partition). The equivalence check of the placed partition against
  the RTL in continuous integration proves them equal, with an x in the
  reference taken as any value.
- The partition's mutation run leaves one survivor, the output buffer's
  ``busy`` held at 0, which cannot be seen at the block's ports. The lane
  unit testbench catches it, but it is not part of the sign-off
  configuration (Volume Persistence Filter Specification, section 12.4).
  The top's run leaves one control survivor, in the reload of a volume's
  slab count from the geometry store, which no input tells apart.
- No bench run yet covers a change to a smaller slab between volumes, whose
  rule on the spill of slab f-2 is checked by the message model alone
  (Volume Persistence Filter Specification, section 12.4).
- ``make signoff`` rebuilds both levels to GDS, runs the sign-off command
  on each, the flat timing, the crossbar bench, the four-state run and the
  measurements of both levels, and names every step that fails. Its run
  of release 1.0 took 4 h 56 min, passed the four-state run and the
  crossbar bench, and failed the top's sign-off, the partition's idle
  measurement and, by a time-out since raised, the top's measurements.
- The partition synthesizes to 49,582 cells and the top to 39,274, against
  the plan's estimates of 25,000 and 17,000 and within the corrected sizes
  of 50,000 and 40,000 (Volume Persistence Filter Specification, section
  11).
- The bench's twelve runs take 33 to 49 s in the sign-off build against
  the 40 s aimed at, and continuous integration takes about 32 minutes
  against 20.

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

2.4 South edge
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

2.5 Partition pins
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
at 0, but their ports keep these budgets so that their paths stay timed. The four streams are AXI4-Stream, and a source
must hold its beat while ``tvalid`` is high and ``tready`` is low (VPF
Interface Specification, section 3.1).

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
whenever the block is in use, including during a core reset. The block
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
fourth ``clk`` edge after ``rst_n`` rises. A ring access in the first 3
``ring_clk`` cycles after either reset may be refused or lost and must be
repeated.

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
``scan_en`` = 1. Chains 0 to 31 are the partitions' ``clk`` chains, chain
4i+j being chain j of lane i, with the top's own ``clk`` flops at their
heads. Chain 32 is the ``ring_clk`` chain through the top and every
partition. Within a partition the stitched chains hold 4,859 or 4,860 flops
on ``clk`` and 75 on ``ring_clk`` (run record First Routed Lane, section 4).
Every scan flop inverts, so a chain of odd length returns its data
inverted at ``scan_out``. The top's share of the chains is not yet
stitched. ``scan_en`` must be 0 in functional mode, where every clock gate
follows its idle enable.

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

7. Supply
=========

The block's supply enters on M9. The top grid has M8 and M9 straps 1.6 um
wide at a 10.8 um pitch, M7 straps 0.288 um wide with one strap of each
supply every 10.8 um over the whole outline, and M1 and M2 rails along the
rows. The M7 straps land
on the partitions' supply pins, which are M6 straps 0.288 um wide at a
4.32 um pitch across the full partition width. The SoC connects VDD and VSS
to the M9 straps from its own M9 or above.

The static IR drop limit of 3% per rail is shared as 1.0% within a
partition and 2.0% at the top, with 2.5 mW taken for each SRAM macro while
it is accessed. No drop analysis is recorded yet for either level.

8. Hand-off views
=================

The views are built by make from a clean checkout and land in the build
folder. The table below gives the target and the file of each view that
exists now. The constraints are committed sources.

===================  ==============================  =================================================
View                 Make target                     File
===================  ==============================  =================================================
Partition GDS        ``lane-gds``                    ``build/vpf_lane/final.gds``
Partition LEF        ``lane-views``                  ``build/vpf_lane/vpf_lane.lef``
Partition Liberty    ``lane-views``                  ``build/vpf_lane/vpf_lane_SS.lib``, ``_TT.lib``,
                                                     ``_FF.lib``
Partition netlist    ``lane-finish``                 ``build/vpf_lane/final.v``
Partition SPEF       ``lane-finish``                 ``build/vpf_lane/final.spef``
Partition DEF        ``lane-finish``                 ``build/vpf_lane/final.def``
Partition SDC        none                            ``constraints/vpf_lane_func.sdc``,
                                                     ``constraints/vpf_lane_shift.sdc``
Placed partition     ``lane-abstract``               ``build/vpf_lane/placed_views/``
views
Top netlist          ``top-synth``                   ``build/vpf_top/synth.v``, synthesized only
Top placement        ``top-place``, ``top-groute``   ``build/vpf_top/place.odb``, ``groute.odb``
Top SDC              none                            ``constraints/vpf_top_func.sdc``,
                                                     ``constraints/vpf_top_shift.sdc``
===================  ==============================  =================================================

``make lane-backend`` builds the partition's GDS, LEF and Liberty views
together, and ``make handoff`` copies the partition's GDS, LEF, Liberty
views, netlist, SPEF and constraints into ``build/handoff/vpf_lane/``. The partition GDS holds the SRAMs as empty cells, because the kit
has no layout for ``fakeram_256x64``, so the SRAM layout is merged at the
chip level. The Liberty views of the partition are written from its routed
and extracted layout, one a corner. The top is synthesized against these
views, or in continuous integration against the placed views.

9. Not yet delivered
====================

The items below are not delivered at this revision.

- The top is neither routed nor extracted. Its flow stops at global
  routing, so there is no top GDS, LEF, Liberty, netlist after layout or
  SPEF, and no flat timing across both levels.
- Neither level is signed off. No sign-off run has passed for the partition
  or the top. ``make signoff`` rebuilds the partition to GDS, runs the
  sign-off command on both levels, the crossbar bench and the four-state
  run, and names every step that fails. Its step ``measure-lane`` has no
  rule in this revision and fails, and its top step fails until the top
  has a routed database. No run of it is recorded.
- The top's first global route (run record Top First Pass: Placement and
  Global Route) leaves 16,647 gcells of overflow at the mouths of the
  crossbar channels and a worst slack of -149.8 ps on the upper row's
  crossbar outputs (VPF Design Review, T2). No fix is in place yet.
- The top's flops are not yet swapped to scan flops, and its share of the
  33 chains is not stitched.
- No drop analysis and no measurement of the idle power ratio is recorded
  yet for either level.
- The routed partition (run record First Routed Lane) meets setup and hold
  at SS and FF by the flow's own timer, but the router leaves nine Metal
  Spacing markers on M4 at the top edge of every SRAM that has another
  SRAM above it, and hold at FF through the XOR2 and XNOR2 cells is not
  checked by the flow. The SRAM rows now stand 0.192 um apart to clear
  those markers, and no routed run of that floorplan is recorded yet.
- The equivalence check of the placed partition against the RTL stays
  undecided (First Placement of the Lane Partition, section 4). The RTL
  since commit ``019870e`` no longer writes the 38 register bits at which
  it stopped, and no check on that RTL is recorded yet.

The pin positions of section 2 and the outline follow from the partition
abstract. They change if the partition outline is resized again, and the
neighbours should take them from the top floorplan of the delivered
revision.

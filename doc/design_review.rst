.. ---------------------------------------------------------------------------
.. design_review.rst : findings of the plan review and their fixes
.. ---------------------------------------------------------------------------

=====================
VPF Design Review
=====================

1. Findings
===========

The architecture plan was reviewed against the requirements before design
work began, by working concrete cases through it and recomputing its
budgets. Findings R1 to R10 came from the first reading and S1 to S4 from a
second reading. P1 was found later by the model check of the slab rotation
(VPF Slab Rotation Models, section 6.1). T1 and T2 were found by the global
routes of the top, on a stand-in partition abstract and then on the
partition's own abstract. V1 to V8 came from a review of the revised top
floorplan by a reviewer who had no part in it, and Q1 to Q5 from a
review of the repeater-row arrangement of the top, given the requirements
and the specification alone. Every fix is part of the Volume Persistence
Filter Specification and the VPF Interface Specification. A later change to the architecture is reviewed in the same
way and added here.

The findings are listed below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Crossbar requests named no region. With NX = 8 and NY = 64, lane 4
       fetches brick 511 of slab s from H(s) while lane 0 fetches brick 512
       of slab s+1 from H(s+1). Both reach bank 3 in one 8-cycle frame with
       the same slot, plane and piece, so one reads the wrong region.
     - high
     - 2-bit region field in every crossbar request.
     - rate8 run, crossbar bench (``make xbar``, 96 requests at one bank
       within 48 cycles of another lane's request for another slab, every
       return checked), protocol model (``make model``)
   * - R2
     - After reset no step filled the history of slab 0, so
       ``hist_ready[0]`` never set and ``vol_tready`` fell for good. A
       geometry change between volumes had the same gap.
     - high
     - Prefill of slab 0 after reset, geometry in shadow registers.
     - geometry run, protocol model with prefill and geometry change
   * - R3
     - ``rst_n`` falls just before an edge with ``vol_tvalid`` and
       ``vol_tready`` high. The source sees the beat taken while the input
       register resets, so the beat is lost. A reset while the partition
       clocks are gated left the partitions stale.
     - high
     - Handshake outputs forced low by the asynchronously asserted reset,
       clock gates held open during reset, minimum reset length.
     - reset_handshake run, idle run (reset while gated)
   * - R4
     - Ring writes of a weight table took effect mid-slab at a time set by
       synchronizer phase, so no reference result existed. Writes to a core
       in reset were lost without notice.
     - medium
     - Shadow tables copied at the first brick of a volume, accesses during
       core reset refused and flagged in STATUS.
     - weights run, reset_core run (ring write refused during core reset)
   * - R5
     - The interval 12 + 576/N gave 84 cycles at 8 columns against the
       required 80.
     - medium
     - SAD engine back to back across bricks with at most 8 cycles of
       overhead, 44 cycles at 16 columns and 80 at 8.
     - workload run, ``FIGURE brick_cycles`` and ``FIGURE diff_columns``
   * - R6
     - With two input entries and two windows a brick holding its entry for
       94 cycles and its window for 78 limits the lane to 47 cycles or more.
       The row wrap of the bank mapping (lane 0 gets bricks 31, 36 and 41 at
       NX = 8) stalls the shared input bus, giving 50 to 59 cycles.
     - high
     - Three input entries, window freed at select with a 64-word best-shift
       copy.
     - workload, rate8 and rate16 runs, each printing ``brick_cycles``
   * - R7
     - Small slabs cannot hide the spill and refill chain. 92 + 4N cycles
       must fit in 6N, so slabs below about 45 bricks miss the rate.
     - medium
     - Full rate stated for slabs of 256 bricks or more, a bound stated for
       smaller slabs (VPF Interface Specification, section 7.2).
     - geometry and oneslab runs against the bound
   * - R8
     - A 60 um logic band between partition rows broke the rule of plain
       channels of at most 12 um and could not carry the 3,683 wires that
       crossed its centre line against 2,187 M4 and M6 tracks.
     - high
     - Two rows of four tall partitions with 12 um channels, the top's logic
       in a 70 um band along the south edge, gathers pre-muxed per half.
     - floorplan check script, and the top's first global route on the
       partition's own abstract, where about 3,000 nets cross the band's
       centre line and no gcell on that line overflows (Top First Pass:
       Placement and Global Route, section 3). Its overflow elsewhere is
       T2
   * - R9
     - The flop and cell budget was below the plan's own list. The buffers
       alone held 12,288 bits against about 12,000 flops, and a synchronous
       reset on every flop added 28,600 cells before any datapath.
     - high
     - Reset on control state only, flops recounted at about 15,000,
       partition outline set for 52% and resized at the first synthesis.
     - cell and flop count of the first synthesis (49,055 cells and 19,514
       flops at RTL commit ``51f9c4a``, outline resized to 133.002 x
       265.950 um in First Placement of the Lane Partition), utilization
       from the floorplan check script
   * - R10
     - Stream broadcasts and gathers ran in one cycle over 629 um through an
       8:1 mux, and the east port registers could not also sit at the
       partitions' clock latency.
     - medium
     - Broadcast and gather buses pipelined in the band, port registers on
       their own clock branch.
     - placed timing at SS in ``func`` (Top Placement Trials on a Stand-in
       Partition Abstract: single-stage broadcasts failed by up to 167.5 ps,
       one register copy per partition column followed), sign-off clock
       check at the port registers
   * - S1
     - The first slab of volume v+1 is filled during the last slab of volume
       v, before v+1's first input beat. Geometry taken up at that beat came
       too late, so a change from NX = 32 to NX = 8 laid out the fill in the
       old geometry.
     - high
     - Geometry latched once for each volume, when the fill engine at the
       volume's start first sees ``fill_tvalid``, and used for that volume's
       fill, input, output and spill.
     - geometry run
   * - S2
     - With NS = 1 the spill of a slab waited for the next slab, which cannot
       start before the next volume's fill. A DMA that returns the spill as
       the next fill hung, and one that did not wait supplied history one
       volume old.
     - high
     - Results spilled as soon as ``results_done`` is set, fill gated word by
       word on the spill of the slab two back.
     - oneslab run with a looping DMA
   * - S3
     - After a core reset in mid-volume the DMA went on with the interrupted
       fill, and the block took those beats as the prefill of its first
       volume. Every later fill was misaligned with its volume.
     - high
     - ``tuser`` marks the first beat of a volume on ``fill_`` and
       ``spill_``, and after a core reset ``vol_`` and ``fill_`` beats are
       discarded until one with ``tuser`` = 1.
     - reset_core and reset_both runs
   * - S4
     - A volume could start while the ring writes of its weight tables were
       still in flight, so some lanes blended with partly loaded tables.
     - medium
     - COMMIT register, take-up at the first volume after a COMMIT or a
       reset, flagged per lane by ``take_up`` and ``take_done``.
     - weights run
   * - P1
     - At a change to a smaller slab the fill of slab f needs the spill of
       slab f-2 only up to slot N(f)/8 - 1 of each bank, so
       ``hist_ready[f]`` was set while the spill still read region
       H(f) = W(f-2). A volume of NX = 32, NY = 16 followed by one of
       NX = 8, NY = 1 and NS >= 2 makes slab f ready after about 32 spill
       beats, and the lanes' crossbar reads and the spill reads, neither of
       which can wait, meet on one single-port region in one cycle.
     - high
     - ``hist_ready[f]`` for f >= 2 waits also for the last spill read of
       slab f-2, which costs nothing while the slab size is unchanged.
     - protocol message model (``make model``), whose run without the wait
       fails in 48 steps and with it passes. No bench run covers it yet,
       because no committed case changes to a smaller slab between volumes.
   * - T1
     - Once the column channels held no repeater, each crossbar hop of the
       upper row carried about 300 um of M7 over the lower row and the hub
       rotator in one cycle, and failed at global route by up to 449.0 ps
       (Top Placement Trials on a Stand-in Partition Abstract, run r5).
     - high
     - ``HUB_STAGES`` = 2. A wire stage for each partition
       (``u_xbar_stage0`` to ``u_xbar_stage7``) registers its request and
       its bank's return in the band below its column, ahead of the
       rotators. The round trip is 8 cycles for every lane and bank, which
       is the limit.
     - crossbar bench (``make xbar``), 7 cycles between the ports for all
       56 pairs of a lane and another lane's bank at RTL commits
       ``9f8e72f`` and ``1ced0b4``. The hop from an upper pin to its wire
       stage still fails at global route, as in T2
   * - T2
     - The plan's crossbar channel capacity. Each crossbar channel mouth
       must take the 2 x 334 = 668 crossbar wires of the two lower
       partitions facing it through 11.6 um, and the upper row's outputs
       have no repeater site over the lower row. The top's first global
       route leaves 16,647 gcells of overflow at the channel mouths and in
       the band between them and the hub, and the upper row's crossbar
       outputs miss by up to 149.8 ps (u_lane4 to u_xbar_stage4).
     - high
     - Every column keeps its crossbar edge east, so each column channel
       and a 12 um east margin take one column's wires. The band is 100 um
       high, the partition's ring pins stand at the north end of its east
       edge with a 6 um north margin for the upper row's ring hops, each
       partition has its own lane number ties, and a funnel without cells
       below each channel mouth lets the wires turn into the band. The
       partition's outputs are sized for 60 fF. The global route before
       the tree leaves 1,399 gcells over capacity, at the channel mouths
       and near the hub, and 468 after repair. The upper row's crossbar
       wires still share the column channels (V1).
     - the top's global route (Top Second Pass, sections 1 and 2)
   * - V1
     - The revised floorplan keeps nothing out of the lower column
       channels: 216 to 247 of each upper partition's 300 east-edge nets
       run down them on M3, M5 and M7, so each mouth still carries about
       600 crossbar wires against 658 tracks after the router's reserve.
     - high
     - Open. Obstructions on M3, M5 and M7 beside the lower row, and net
       layer ranges, each cleared the global route but left the detailed
       router far worse (over 20,000 gcells, and 176,419 markers). The
       funnels below the mouths let the detailed route run.
     - Top Second Pass, sections 1 and 3
   * - V2
     - No repeater site lies between the band and the upper row, about
       280 um: the upper row's nets reach the band with slews of 632 to
       1,486 ps against 320 ps, and u_lane3 to its wire stage fails setup
       by 173.1 ps where it runs on M3.
     - high
     - Open. Each such wire now has a repeater at both ends of its hop,
       which runs straight down M7 (median 262 um), and setup is met. On
       the sign-off extraction only a hop with free tracks on both sides
       meets the limit (233 ps against 361 and 491 ps with one or two
       neighbours), and that needs about 2,526 M7 tracks a column against
       about 2,375. The limit needs a repeater site over the lower row,
       fewer wires across it, or a band of the upper row's own. A north
       band needs the upper row mirrored north to south, which moves its
       crossbar pins, now 2.0 to 59.4 um from the stream edge, about
       170 um further from the hub on a crossbar with no cycle to spare.
       The partition's DMA buses (``hfill_data`` and ``hspill_data``, 256
       bits each) are busy on fewer than one cycle in ten. At 128 bits a
       column would carry about 1,006 hops, or 2,012 tracks with a free
       track on each side, but a word would then take two cycles at its
       bank, and the DMA engines, which serve one bank at a time, would
       need two banks in flight to keep 4N beats in 6N cycles. Either
       change needs RTL in both levels and a review before it is built.
     - the top's sign-off run (Top Sign-off Run 1); Top Hops over the
       Lower Row, sections 3 to 5
   * - V3
     - The hub and the wire stages have no placement region: stages 0 to 3
       were placed 90 to 312 um east of their columns.
     - medium
     - Regions below each column were tried (trial 3) and raised the
       global route overflow; none is kept.
     - Top Second Pass, section 1
   * - V4
     - ``xslot``, ``slab_hist`` and ``slab_reads`` each drove all eight
       partitions from one register, about 713 um to lane 5, and missed
       the 650 ps input budget by up to 257.6 ps at global route.
     - medium
     - One copy of each register for each partition, loaded in the same
       cycle (RTL ``59d9f00``).
     - crossbar bench and the twelve bench runs at ``59d9f00``
   * - V5
     - The upper row's clock pins see slews of 546 to 548 ps, and at FF no
       single latency lies within 30 ps of all eight partitions.
     - medium
     - Open. Hand-built branches matched in length, with clock islands in
       the row channel, reached the two rows 90 ps apart and were taken
       out; the tree is evened out on global-route wires instead.
     - Top Second Pass, section 2; the top's clocks check
   * - V6
     - Ring hops to and between upper partitions run up to 301 um with no
       repeater site, with slews up to 856 ps at global route.
     - medium
     - Open. Listed with the top's electrical misses.
     - the top's sign-off run
   * - V7
     - The partition's ring budgets (4.5 ns each side of a 10 ns period)
       leave nothing for the wire of a direct hop between partitions.
     - low
     - None needed for the layout: both ends are registered, and flat
       timing covers the hop. The budget split stands as specified.
     - flat timing of the ring hops
   * - V8
     - The upper partitions' ``lane_id`` pins are driven by tie cells in
       the band over about 337 um, with slews of 402 to 612 ps.
     - low
     - Open; the pins are constant in operation.
     - the top's electrical check
   * - Q1
     - The specification lets an upper partition's crossbar wires run
       down a column channel, which also carries the lower row's. A
       channel of 11.682 um has 182 M7 tracks, so at least 113 of lane 5's
       300 wires fall to M5 or M3, and from the repeater beside the pin
       they run about 320 um unrepeated: 343 ps of slew and an arrival of
       659 ps at ``breq_`` on M5 (784 ps on M3) against the 650 ps budget.
     - high
     - Repeaters at both ends of each hop, spread evenly over the column,
       keep the upper row's wires on M7 over the lower partition and out
       of the lower channels; the route has no marker and meets setup.
       Their slew stays open with V2. Earlier, the global route of the
       repeater-row floorplan took them down the lower channels on M3,
       and taking away horizontal capacity in the row channel overflowed
       it (4,721 gcells).
     - Top Repeater Rows, sections 4 and 5; Top Hops over the Lower Row;
       the top's slack and electrical checks
   * - Q2
     - Repair before routing uses the kit's average wire, on which the
       235 um hop from the row channel to the band is 7.6 kOhm and
       40.7 fF, a 319 ps slew from a BUFx12f, so repair spends area and
       SLVT on misses that M7 does not have.
     - medium
     - Open. Repair of the hops needs parasitics from global route, or an
       estimate with M7's values.
     - Top Repeater Rows, section 3; the top's SLVT share
   * - Q3
     - Every clock branch to the upper row crosses at least 235 um with no
       site. On the kit's clock estimate a BUFx12f gives a 429 ps slew,
       and a tree balanced on that estimate reaches the upper partitions
       about 174 ps early once routed on M7.
     - medium
     - Open. Fixed clock buffers at the top of the band and in the row
       channel, the branch on M7, and balance again after routing.
     - the top's clocks check and the clock arrivals of the finish stage
   * - Q4
     - The specification's floorplan table called every channel routing
       only, the farthest crossbar pin is about 670 um from the hub rather
       than 610, and the 50 ps of the M7 hop left out the driver (about
       115 ps for the stage).
     - low
     - The floorplan table and the hop figures of section 10.1 now match
       the text.
     - floorplan check
   * - Q5
     - The ring hops from the band to lane 0 and from lane 7 to the band
       have no stated route, and down a lower channel on M3 they give
       364 ps of slew.
     - low
     - Open, with V6.
     - the top's electrical check

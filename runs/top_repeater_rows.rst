.. ---------------------------------------------------------------------------
.. top_repeater_rows.rst : repeater rows for the upper row's wires
.. ---------------------------------------------------------------------------

Top Repeater Rows
=================

The routed top of the second pass missed setup by 347.3 ps at SS on the
hops between the band and the upper partitions, with 2,112 pins over the
slew limit (record First Sign-off Run of the Top). Its worst path shows the
cause: the hub register ``u_xbar.request_data_q[26]`` reaches
``u_lane2/breq_data[0]`` through eight buffers in the band and then one
unbuffered wire of 293.7 ps from a BUFx12f at the top of the band to the
upper partition's pin, because no row lay between the two::

   32.9 1182.7 ^ rebuffer10240/Y (BUFx12f_ASAP7_75t_L)
  293.7 1476.4 ^ u_lane2/breq_data[0] (vpf_lane)
        -270.6   slack (VIOLATED)

1. Change
---------

The floorplan (commit ``5a74d7f``) keeps the rows of the upper row's three
column channels, of the upper part of the east margin and of the row
channel, for repeaters and clock buffers. The lower row's column channels
and the lower east margin keep no rows and stay blocked. The channels are
blocked through global placement and opened after a first legalization,
so that the band's cells are placed before any row above the band is
free. The floorplan check (``scripts/check_top_floorplan.py``) requires
the lower keep-outs and fails on any cell above the band other than a
buffer, an inverter or a tap. It passed on both placements below, and
failed as it should on a copy of the placed DEF with one AND2 gate moved
into the row channel::

   check_top_floorplan: PASS
   FAIL 1 logic cells above the band, such as _044402_ (AND2x2_ASAP7_75t_L)

2. Results to global route
--------------------------

Both trials ran ``make top-groute`` from the synthesized top of commit
``59d9f00`` on the routed partition's views of commit ``2c5d1ce``, 7
threads, in a trial folder outside the build. The table sets them beside
the last two global routes of the earlier floorplan, from the run table
(SS, functional mode, ideal clocks).

==========================================  ========  =========  ========  ===========
Floorplan                                   WNS (ps)  TNS (ps)   Overflow  Slew pins
==========================================  ========  =========  ========  ===========
Funnels below the mouths (second pass, 8)   -257.6    -4,747     1,399     2,836
Widened funnels, ``fc9ac1b``                -561.3    n/r        468       n/r
Rows open, channels under soft blockages    -140.1    -816       92        1,220
Rows open, channel blockages removed        -124.6    -1,077     192       1,372
==========================================  ========  =========  ========  ===========

With soft blockages the repair placed no buffer above the band, so the
blockages are removed once the band is legal. In the second trial the
buffers stood in the row channel and beside the upper pins as intended
(for example ``load_slew33336`` at (523.0, 331.8) um), and of 25 ends that
missed, 10 were scan ports and partition scan inputs that stitching
rewires to flops in the band. The rest were crossbar returns from upper
partitions 3 and 5 (-114.4 ps), one column of the DMA fill, and
``spill_tvalid``.

3. Further stages, stopped at detailed routing
-----------------------------------------------

The second trial went on through scan stitching, the clock tree and
repair. After repair, with placement parasitics, setup was +29.1 ps at SS
and +195.7 ps at FF, and hold +19.0 and +10.0 ps, against -53.2 ps at SS
in the second pass. The top's registers reached a mean of 713.5 ps at SS
(702.9 to 722.3 ps).

At the route stage's global route, setup fell to -228.8 ps at SS and the
repair there made it worse::

   SS  setup worst  -228.8     (before repair, global-route parasitics)
   SS  setup worst  -367.7     (after repair)
   FF  setup worst   -67.6
   [WARNING RSZ-9430] The slew limit, less the margin, is still not met at 1723 driver(s)
   Incremental routing ... left an overflow of 149041.

The run was stopped at the start of detailed routing, since it could not
converge from there.

4. Diagnosis
------------

The slew misses at global route are on the hops from the row channel down
to the band. The worst, ``net38442``, runs from a repeater in the row
channel at (425.8, 333.7) um to an AO32 gate at the top of the band
straight below it. The global router did not take it down on M7 over
partition ``u_lane7``, where M7 was 22.6% used, but 65 um east along the
row channel and down the lower column channel on M3 (41 M3 guides against
3 on M7), where the lower row's crossbar wires already run. At 36 ohm a
micrometre on M3 against 12.5 on M7, the 1,545 ps edge at its end follows.
The router's two-dimensional stage sees one free layer over a partition
and six in a channel, so it pulls these nets into the lower column
channels. Closing those channels to it failed before (record Top Second
Pass, trials 3, 4 and 7) because the lower row's own crossbar wires need
them.

A third trial took 70% of the M2, M4 and M6 capacity away from the global
router in the row channel, so that those nets could not run along it. The
row channel then overflowed (4,721 gcells, the tightest at (338.6, 343.1)
um, 150% of what detailed routing can fill) with WNS -124.9 ps, and the
change was not kept.

5. Not yet done
---------------

The hops from the row channel to the band must be held to M7 over the
lower partitions. Their repeaters already stand straight above their band
loads (``net38442`` runs from x = 425.8 to 426.4 um), so the detour is
not one of placement. The router offers no layer range for single nets,
so the next trial looks at the drop from M7 into the top of the band
below each lower partition, where that partition's own south-edge stream
wires take M3 and M5, and keeps a strip there for the upper row's via
stacks. It is judged at global route again: no overflow, slew pins near
zero and WNS within 50 ps. The power
grid of the band (static drop 6.78% and 9.55% against 2.0%), the clock
branches to both rows and the routed result are not yet reworked, so no
sign-off figure of this floorplan exists.

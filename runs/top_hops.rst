.. ---------------------------------------------------------------------------
.. top_hops.rst : pin wires in the abstract, east ground strap, hop repeaters
.. ---------------------------------------------------------------------------

Top Hops over the Lower Row
===========================

The sign-off run of commit ``45c0511`` (record Third Sign-off Run of the
Top) left three misses at the top: 16,656 end-of-line keep-out markers of
the routing check at the partitions' pins, a static drop of 2.02% on VSS
against 2.0%, and 1,947 pins over the slew limit on the wires over the
lower row. This record covers the three changes that followed, each
judged on the top's own flow, and what the hop repeaters showed about the
slew limit.

1. Pin wires in the abstract
----------------------------

The unbloated abstract gave each pin as its stub of 0.084 um and also
kept that stub, and the partition's wire that continues from it, as
obstructions of no net. A top wire ending on the stub met an obstruction
at its line end. The views stage now moves every shape on a signal pin's
layer that touches the stub, directly or through another such shape, into
the pin (``flow/lane/abstract_pins.py``): 1,297 obstructions, 570 pins
longer than their stub. The step stops on a shape that would join two
pins, and it did so on a two-pin test abstract built for that purpose.

The router's checker was run on the routed top of ``45c0511`` in two
windows, over the south pins of ``u_lane7`` (385 to 400 um by 98 to 103
um) and over its crossbar edge (480 to 488 um by 105 to 130 um):

===============================  ================  ================
Markers in the two windows       Old abstract      New abstract
===============================  ================  ================
End-of-line keep-out, M4 and M5  427               0
Minimum width (top wires)        2                 2
===============================  ================  ================

The routing check of the sign-off leaves out markers at its tiles' edges,
which a window of the bare checker reports, so these counts only compare
the two abstracts.

The abstract holds no cuts. Once the stubs were no longer covered by
obstructions on their own layer, the top's router dropped 1,763 vias onto
partition pins in the layout of ``aa5acef``, and the sign-off DRC found 78
V4 and one V5 spacing markers where such a via stood next to the
partition's own via on the same wire (record Fourth Sign-off Run of the
Top). Obstructions on the cut layers over the pins did not stop it: that
build left 12,900 cut shorts. The step now closes the metal layers below
and above each signal pin over its shapes (3,734 obstructions), and the
build of commit ``910cb09`` has no top via on a partition pin.

2. East ground strap
--------------------

The M7 straps repeat every 10.8 um from 2.7 um, so the last ground strap
stood at 650.7 um and the east end of every row hung 10.8 um from it,
against 5.4 um elsewhere. The worst VSS drop (14.2 mV) lay there, on the
rail at 71.55 um beside the east port drivers, rising from 6.4 mV at the
strap's via stack to 14.2 mV at 657.9 um. One more ground strap runs at
0.6 um inside the east edge (``flow/top/pdn.tcl``), with the same stacked
vias to every rail and V7 to each M8 ground stripe.

3. Hop repeaters
----------------

The route of the two changes above (commit ``f463af4``) was worse than
that of ``45c0511``, table below. The worst slew pins of ``45c0511``
showed the mechanism. The net into ``u_lane4/xrsp_data[22]`` ran 290 um
from a BUFx8 at the top of the band straight to the pin, up the lower
column channel on M5 and M7, at 6.0 kOhm and 79 fF. Already after the
clock tree it had no repeater in the row channel, because placement
estimates priced the wire as if it lay straight on one layer.

The repair stage now cuts each of the 5,055 nets over the lower row
(``flow/top/hops.tcl``). One repeater stands in the row channel above the
upper pins and one in the band straight below, and the hop between them
is driven by a BUFx12f and kept from further buffering. The hops of a
column keep the order of their pins and are spread evenly from 6 um
inside its west edge to the mouth keep-out, and neighbouring repeaters
take turns over the row channel's rows and the band's top 17 um. Three
trials from the clock tree of ``45c0511`` led there, judged at global
route with the kit's layer table:

=======================================  ===========  ============  =========
Trial (global route, before repair)      Slew pins    Setup SS      Overflow
=======================================  ===========  ============  =========
Hops above their pins                    634          -92.5 ps      7
Hops spread over the column              138          -86.4 ps      12
Spread, 6 um margin, BUFx12f drivers     84           -59.2 ps      5
=======================================  ===========  ============  =========

Stacked at the crossbar edge, the hops overflowed M7 and turned along M6
for up to 245 um, and next to a column channel they took its M5. A
whole build that held the hops to M6 and M7, with each repeater in the
row nearest to its target, left 198,031 markers after detailed routing
and was dropped. The build that was kept gives the hops the layers of
every net over the lower row (M4 to M7) and spreads the repeaters over
the rows. The two changes were made together and not tried apart.

4. Results
----------

The builds of ``f463af4`` and ``aa5acef`` ran the top back end from the
same synthesized netlist, floorplan, placement and clock tree, on four
threads, with the partition's views of the abstract with pin wires. That
of ``910cb09`` ran from synthesis with its own abstract. Timing is the
flow's, on the extraction that sign-off makes; the slew analysis below is
that of ``aa5acef``.

=================================  ==============  ==============  ==============  ==============
Figure                             ``45c0511``     ``f463af4``     ``aa5acef``     ``910cb09``
=================================  ==============  ==============  ==============  ==============
Global route overflow, route       2 and 1         113 and 201     9 and 5         26 and 4
stage, before and after repair
Router markers, route stage        0               240             0               0
Router markers, after the ECO      0               1,834           0               0
Top vias on partition pins         n/r             n/r             1,763           0
Setup at SS, final                 +18.7 ps        -26.8 ps        +0.1 ps         +22.7 ps
Hold at FF, final                  +13.9 ps        +11.0 ps        +11.8 ps        +13.0 ps
Pins over the slew limit at SS     1,945           1,902           2,664           2,663
Worst slew at SS                   722 ps          953 ps          855 ps          779 ps
Cell area                          295,812.7 um2   296,399.9 um2   296,553.0 um2   296,659.7 um2
=================================  ==============  ==============  ==============  ==============

Flat timing of ``aa5acef`` with extracted parasitics passes in both modes
at SS and FF: +0.5 ps setup at SS and +9.2 ps hold at FF
(``runs/flat_timing.txt``).

The hops are straight. Of the 5,055 hop nets the routed length is 242.6
to 422.3 um, with a median of 261.9 um, 249.5 um of it on M7, and 3,617
lie between 250 and 275 um. Yet 2,662 of them break the 320 ps limit at
their far repeater, 1,650 between 320 and 400 ps and 770 between 450 and
525 ps. The edge follows the hop's capacitance on the sign-off
extraction (correlation 0.99), not its length, and hops of one length
range from 30 to 80 fF, most of it coupling to the neighbouring hops
(``hop_net_3539``: 6.12 kOhm and 82.3 fF, 67.3 fF of it coupling). The
table counts the hops by their capacitance, from the timer on the final
netlist and extraction:

===============  =====  =================  ==================
Capacitance      Hops   Median edge (ps)   At most 320 ps
===============  =====  =================  ==================
25 to 40 fF      2,055  230                2,054
40 to 50 fF      523    305                309
50 to 60 fF      1,647  363                30
60 to 85 fF      830    490                0
===============  =====  =================  ==================

The neighbours decide it. The table counts, for each of the 5,045 hops
with an M7 run longer than 20 um, the other M7 wires on the adjacent
tracks along more than half of that run:

==============================  =====  ============  ============  ==============
Adjacent M7 neighbours          Hops   Median cap.   Median edge   At most 320 ps
==============================  =====  ============  ============  ==============
None                            2,391  35.9 fF       233 ps        2,338
One side                        1,860  51.8 fF       361 ps        49
Both sides                      794    68.1 fF       491 ps        0
==============================  =====  ============  ============  ==============

Only a hop with free tracks on both sides meets the limit. That takes two
M7 tracks a hop, 2,526 a column, against about 2,375 over a partition and
its channel once the supply straps are taken out. The kit allows M7 at
0.032 um and next at 0.16 um, which would take 3.6 tracks a hop.

5. Conclusion
-------------

The hop from the row channel (330.8 um) to the band below the lower
partitions (90.2 um) is at least 241 um. On the sign-off extraction such
a hop meets the slew limit only with free tracks on both sides, and the
1,263 hops of a column do not fit over a partition that way. The upper
row's wires need a repeater site over the lower row, fewer wires across
it, or a band of the upper row's own (the plan's alternative). The hop repeaters are kept, since they
route without markers and meet setup and hold, and they make every
crossing wire a single straight M7 hop whose edge follows from its
length.

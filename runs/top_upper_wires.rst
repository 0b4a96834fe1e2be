.. ---------------------------------------------------------------------------
.. top_upper_wires.rst : upper row's wires over the lower row, global route
.. ---------------------------------------------------------------------------

Upper Row's Wires over the Lower Row
====================================

The repeater rows of the record Top Repeater Rows left the route stage at
-367.7 ps, with 1,723 drivers over the slew limit and 9,000 hold buffers,
because the global router took many of the upper row's hops from the row
channel to the band down the lower column channels on M3. This record
follows that cause through seven trials, each judged at global route. None
went on to detailed routing, since none came near the clock. All ran from
the synthesized top of the present RTL on the routed partition views of
commit ``c2a519d``, 4 threads, in a trial folder outside the build.

1. Readings
-----------

Guides were counted for every net with pins above and below the lower row.
Of the nets whose two ends both lie more than 20 um from any channel, and
so would drop straight over a partition, 163 of 2,238 ran down a lower
channel instead (first trial with layer ranges). The worst one after the
clock tree, ``net35100``, ran from a BUFx12 in the row channel at
(366, 332) um 36 um west and 227 um down the centre channel on M3 to an
inverter at (367, 99) um, straight below its driver::

   1   87.7   35.2   53.9 1256.1 v load_slew35100/Y (BUFx12_ASAP7_75t_L)
   1    3.2  253.7  535.0 1791.2 ^ rebuffer47417/Y (INVx1_ASAP7_75t_L)

M7 over that partition carried about 35 wires in every 5.7 um at the
middle of the lower row, 42% of its tracks, so the column itself was not
full. The partition abstract leaves thin gaps in its M2 to M6 obstructions
along its edges, and the router also used these as channels. With
unlimited capacity (``-infinite_cap``) no such net left its column (0 of
1,897) and the worst path was -119.4 ps against -258.3 ps, so the detours
are driven by overflow elsewhere on the straight path: in the row channel
below the upper partitions' stream pins (horizontal overflow at x = 440 to
480 um and 340 um) and at the top of the band below the lower partitions,
where both partitions' stream wires turn.

2. Changes tried
----------------

The table gives each trial, cumulative from the top. Route-stage figures
come from a global route of the repaired database (clock tree built, SS,
before the route stage's own repair).

=========================================================  ==========  ==========  ===========  ==========
Trial                                                      Judge WNS   Judge       Route GR     Route GR
                                                           (ps)        overflow    WNS (ps)     overflow
=========================================================  ==========  ==========  ===========  ==========
Floorplan of commit ``5a74d7f`` (record Top Repeater Rows)  -124.6      192         -228.8       222
Rows in the lower channels above the crossbar pins          -158.9      20,000 +    --           --
No crosstalk buffers, upper wires on M4 to M7               -113.7      446         --           --
Straight drops on M6 and M7, M7 straps every 10.8 um        -106.9      279         -314.3       424
M2 to M4 closed in the lower channels above the pins        -176.0      353         --           --
10 um strips at the band top, M7 tracks all counted         -151.1      59          -308.9       11
Obstructions over the partitions on M2 to M6                --          --          -258.3       228
The same, every upper wire on M4 to M7                      --          --          -249.2       26
Placed again with that setting (commit below)               -121.8      204         -317.6       194
=========================================================  ==========  ==========  ===========  ==========

The judge's WNS is that of ideal clocks before scan stitching, so its worst
ends include scan ports that stitching rewires. Rows in the lower channels
drew 11,850 buffers of the straight drops into them and were dropped.
Holding the straight drops to M6 and M7 overflowed M6 in the row channel
(228 gcells against 26 on the same placement with M4 to M7), and the
router did not hold every net to its range: ``net35100`` kept M3 guides
under it. The last two rows differ only in placement, which shows how far
one placement moves these figures.

Kept from these trials: the obstructions over the partitions, M2 to M4
closed to the global router in the lower channels between the crossbar and
ring pins and 1 um into the partitions, the 10 um strips without cells at
the top of the band below each lower partition, all M7 tracks counted, the
upper wires on M4 to M7, no buffers against crosstalk, and the route
stage's repair kept to failing paths and followed by a fresh global route
(the incremental one had left an overflow of 149,041). Two changes serve
sign-off checks of their own and are not judged here: a buffer at every
port that meets logic (530 to 614 ports, which took the repair after the clock tree from
+24.0 to +6.6 ps on one placement), and M7
straps every 10.8 um (section 3).

3. Power grid
-------------

The static drop of the first sign-off run peaked at rail ends beside the
funnels, where the rows stop. The voltage files show 66.9 mV at
(179.9, 98.6) um, 20 um from the nearest VSS via stack at x = 199.4 um,
since the strap to the west fell inside the funnel, while most of the band
stayed under 8 mV. Each supply now has an M7 strap every 10.8 um instead
of every 21.6 um, at half the width, so M7 keeps the same share and no
rail end lies more than 10.8 um from a strap. No sign-off drop analysis
has been run on it yet.

4. Not yet done
---------------

The route-stage global route still leaves the clock missed by about
250 to 320 ps, on upper partitions' crossbar and stream hops that detour
through the row channel and a lower channel, and on hold the repair there
adds 5,000 to 8,000 buffers. The next step is the row channel below the
upper partitions' stream pins, whose horizontal overflow starts the
detours. No layout of these trials was routed in detail, so the top's
sign-off figures are still those of the earlier floorplan.

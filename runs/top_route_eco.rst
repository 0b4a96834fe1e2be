.. ---------------------------------------------------------------------------
.. top_route_eco.rst : first detailed route of the obstructed floorplan, ECO
.. ---------------------------------------------------------------------------

Top Detailed Route and ECO on the Obstructed Floorplan
======================================================

The floorplan of the record Upper Row's Wires over the Lower Row (commit
``cb1bfab``, with the obstructions over the partitions, the lower
channels closed to M2 to M4 and the band-top strips) is routed here in
detail for the first time, on the RTL of commit ``f80349a`` and the
partition views rebuilt from commit ``3dea623``. Every stage ran on 4
threads, and two runs from the same inputs gave the same figures.

1. Route stage
--------------

The route stage's global route met the clock by -214.9 ps at SS before its
repair and by -156.2 ps on 115 ends after it, with 16 and 153 gcells over.
The detailed router then stalled. Its first pass left 195,484 violations,
and iterations 3 to 5 stayed between 34,000 and 41,000. An intermediate
marker file showed 13,350 of 13,581 markers as M7 shorts between 74 pairs
of nets over the lower row, each pair on one track for the whole 230 um.
M2 to M6 are closed over a partition, so an M7 wire there cannot leave its
track, and the router's windows cannot move one net of a pair without
moving it end to end. At its 3,000 s limit the router still ended with 800
violations, and its final repair left 722 markers::

   [INFO DRT-0199]   Number of violations = 800.
   [INFO CLP-0001] Windows of 8 pitches: 785 markers left; solved, without answer, given up: [50, 531, 11]

The check's 701 markers are M5 spacing (353), M6 shorts (84), M7 shorts
(75), V6 cut spacing (61) and M4 end-of-line rules, at the top of the band
(y = 100 um, 349) and in the row channel (y = 300 to 350 um, 282).

2. ECO stage
------------

The ECO stage on the routed database was changed three times.

1. Marker reroute as before (the nets of every marker ripped up and
   routed again): 12,000 to 14,000 violations after three passes and no
   final repair, stopped. The stage now ends with the router's final
   repair and keeps the reroute only when it leaves fewer markers (commit
   ``96d66e6``): 559 markers. The finish stage then gave -131.0 ps at SS
   on 18 ends, +6.8 ps hold at FF and 1,041 pins over the slew limit.
2. A trial on that database repaired setup, hold and slew on the
   extracted wires, with SPEF read at each corner, before an incremental
   route: +0.1 ps at SS, 485 markers, 1,026 slew pins. The first trial
   had extracted without reading the SPEF per corner and repaired on wrong
   figures, which was seen and discarded.
3. The stage now repairs on the extracted wires of the route stage's
   database before the marker reroute: -32.5 ps at SS on 4 ends
   (``u_lane5/xrsp_data[46]``), +12.2 ps hold, 491 markers, 1,027 slew
   pins. A second repair on the extraction after the reroute follows it
   (section 4).

The worst path of step 1 shows the cause of the slew misses::

   440.7  828.0 v u_lane4/res_data[77] (vpf_lane)
    44.4  872.4 v load_slew38495/Y (BUFx16f_ASAP7_75t_R)
   443.0 1315.4 ^ rebuffer9832/Y (INVx1_ASAP7_75t_R)

The BUFx16f in the row channel drives about 240 um of M7 over the lower
row to an inverter in the band, whose input edge is 980 ps. Repair cannot
buffer that wire, since no site lies over the partition (the repair leaves
1,166 drivers over the limit less its margin). The 1,027 slew pins are
such hops, and they need a repeater site on the way, which the floorplan
does not give.

3. Net names at the ports
-------------------------

Flat timing found 575 drivers without parasitics. The port buffers of the
repair stage had left the port's name on the net inside the buffer, while
a Verilog netlist gives that name to the port's own net, so the netlist
and the SPEF named different nets alike. The sign-off structure, equiv and
rtl checks failed on the same netlist with 88 loops, 488 undriven pins and
576 fighting drivers, and the gate simulation did not build. The finish
stage now swaps the two names (commit ``fa0b88d``), and flat timing on
that netlist gave::

   mode   corner setup_wns_ps   setup_tns_ps setup_ends  hold_wns_ps
   func   SS           -130.7         -523.5         31         24.8
   func   FF            209.5            0.0          0          9.2
   shift  SS            112.0            0.0          0         24.8
   shift  FF            569.9            0.0          0          9.2

4. Results
----------

The second repair on the extraction after the reroute (commit
``4659b70``) took the last four ends to +0.4 ps at SS, with 543 markers.
Flat timing of that layout is within 9.1 ps in the functional mode at SS,
on 14 paths from the ``spill_tready`` port (450 ps input delay) and one
scan output, and met elsewhere. The table compares the routed top of the
earlier floorplan with this one.

==========================  ====================  ====================  ====================  ====================
Figure                      ``10e0e37``           ECO step 1            ECO step 3            ``4659b70``
==========================  ====================  ====================  ====================  ====================
Setup at SS, flow           -347.3 ps (sign-off)  -131.0 ps, 18 ends    -32.5 ps, 4 ends      +0.4 ps
Hold at FF, flow            met                   +6.8 ps               +12.2 ps              +12.2 ps
Router markers              3,039                 559                   491                   543
Pins over the slew limit    2,112                 1,041                 1,027                 1,026
Flat timing, func SS        -270.6 ps             -130.7 ps, 31 ends    not run               -9.1 ps, 14 ends
==========================  ====================  ====================  ====================  ====================

Not done here: the drop analysis of the M7 straps every 10.8 um, the
clock skew of the partitions against 30 ps, and a whole sign-off run of
the ECO's layout, which the record of the run that follows gives.

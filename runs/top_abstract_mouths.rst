.. ---------------------------------------------------------------------------
.. top_abstract_mouths.rst : top route with the unbloated abstract
.. ---------------------------------------------------------------------------

Top Route without Markers: Partition Abstract and Row Channel Mouths
====================================================================

The top's router had ended every run since the present floorplan with
about 500 markers, and sign-off found shorts, DRC markers and routing
violations where they lay. This record finds two causes in the markers of
commit ``47320ca``, removes both in commit ``45c0511``, and gives the
layout that follows.

1. Cause
--------

The top of commit ``47320ca`` was built in a clean clone (the first stage
of a ``make signoff`` run, stopped once this record's change was found).
Its route stage left 768 markers and its ECO stage 552. The markers of
the ECO stage, by kind and place:

===================================================  =======  =====================================
Markers                                              Count    Place
===================================================  =======  =====================================
M5 spacing between a top wire and the partition      352      the south pins of every partition,
                                                              44 a partition
M4 spacing and shorts against the partition          75       the crossbar edge of every partition
Shorts, end-of-line and cut spacing on M2 to M7      96       x 475 to 500 um, y 325 to 345 um,
                                                              the corner of ``u_lane7`` at the
                                                              third column channel's mouth
Other, mostly M6 spacing                             29       the row channel and the partitions'
                                                              edges
===================================================  =======  =====================================

The partition's abstract closed its inside and kept the shapes within
2 um of its boundary, but bloated them. Bloated, the M5 stubs at the south
pins merged into one strip over the whole edge::

   OBS  LAYER M5 ;  RECT  0.94 0 152.26 0.131 ;
   PIN  bin_info[22]  LAYER M5 ;  RECT  5.232 0 5.256 0.084 ;

Every top wire into such a pin then broke the M5 spacing against the
strip, which the layout does not hold: the real shapes there are the pin
stubs, 120 nm apart. The same held at the crossbar edge on M4. The router
spent its iterations on these markers.

At the column channels' mouths the row channel had gathered the
repeaters of the upper row's crossbar wires, 294 cells from 474 to 486 um
at the third mouth, where those wires turn from the upper column channel
through the row channel into the lower one. After the route stage's
repair, global route overflowed 153 gcells there and along the lower
column channels, and the last markers that were not the abstract's lay at
that corner.

2. Fix
------

The partition's abstract keeps its edge shapes as they are, without bloat
(``flow/lane/views.tcl``). The inside stays closed, and the top's own
obstructions over each partition are unchanged. The row channel keeps no
cells from 12 um west to 4 um east of each column channel's mouth, as the
band's funnels do below the mouths (``flow/top/floorplan.tcl``). The
partition's layout, netlist and timing views are unchanged.

3. Result
---------

The table compares the top-backend stage of the two commits, each with
four threads on a loaded machine and from the same synthesized netlist of
39,820 cells. Timing is the flow's, on the extraction that sign-off
makes.

=======================================  ===================  ===================
Figure                                   ``47320ca``          ``45c0511``
=======================================  ===================  ===================
Global route overflow, before and after  16 and 153 gcells    2 and 1 gcells
the route stage's repair
Route stage markers                      768                  0
Route stage time                         43.5 min             11.8 min
Setup at SS after the route stage        -156.2 ps            -41.0 ps
Markers after the ECO stage              552                  0
Setup at SS, final                       +10.8 ps             +18.7 ps
Hold at FF, final                        +11.8 ps             +13.9 ps
Pins over the slew limit at SS           1,854                1,945
Worst slew at SS                         1,024 ps             722 ps
Cell area                                296,247.5 um2        295,812.7 um2
Top back end, synthesis to views         89 min               47 min
=======================================  ===================  ===================

The slew misses remain those of the hops over the lower row, which have no
repeater site (Top ECO on the Sign-off Extraction). They are now 91 more
and at most 722 ps.

.. ---------------------------------------------------------------------------
.. top_signoff_4.rst : fourth sign-off run of the top, commit aa5acef
.. ---------------------------------------------------------------------------

Fourth Sign-off Run of the Top
==============================

The top of commit ``aa5acef`` (record Top Hops over the Lower Row) was
signed off with ``make signoff-top`` (10 threads) in the build of its own
top back end. Its abstract carries each pin's wire as part of the pin, its
grid has the east ground strap, and every wire over the lower row runs as
one hop between two repeaters. The build's partition is the one signed off
in the ``make signoff`` run of commit ``47320ca`` (``SIGNOFF PASS
vpf_lane``, 28 checks), whose layout, netlist and timing views are
unchanged; only its abstract was written again. Flat timing and the top's
measurements ran beside it. This is not a whole ``make signoff`` run.

Flat timing passed in both modes at SS and FF (+0.5 ps setup at SS, +9.2
ps hold at FF, ``runs/flat_timing.txt``), and ``make measure-top`` passed::

   SCAN PASS 33 chains
   SLVT PASS build/vpf_top/final.v: 0 of 86316 own cells, 0.00% (limit 25%)
   IDLE PASS block idle with clock running at 11.67% of the workload (limit 15%), top and 8 partitions measured

Its bank-read clocks lie from -1.6 to +50.6 ps of the mean of the top's
registers at SS (-0.1 to +83.4 ps on ``45c0511``).

1. Result
---------

The report had given the lines below when the run was stopped, after
3 h 54 min, during the routing check's second tiling::

   PASS  size         2 of 2 items passed, 90 s
   PASS  structure    7 of 7 items passed, 107 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  bench        16 of 16 items passed, 198 s
   PASS  rtl          6 of 6 items passed, 211 s
   PASS  coverage     6 of 6 items passed, 262 s
   PASS  gatesim      24 of 24 items passed, 1054 s
   PASS  mutants      2 of 2 items passed, 1453 s
   PASS  lvs          7 of 7 items passed, 3121 s
   PASS  parasitics   3 of 3 items passed, 6657 s
   OPEN  electrical   7 of 13 items passed, 6658 s
   PASS  slack        42 of 42 items passed, 6659 s
   PASS  corners      11 of 11 items passed, 6660 s
   FAIL  drc          3 of 5 items passed, 6842 s
   PASS  crossings    7 of 7 items passed, 8717 s
   PASS  placement    4 of 4 items passed, 9188 s
   PASS  clocks       16 of 16 items passed, 10160 s
   PASS  constrained  19 of 19 items passed, 10160 s
   PASS  exceptions   3 of 3 items passed, 10160 s
   PASS  sdc          21 of 21 items passed, 10167 s
   PASS  power        4 of 4 items passed, 10864 s
   PASS  grid         7 of 7 items passed, 12889 s
   FAIL  ir           2 of 3 items passed, 13846 s
   fail pending/*: nothing fails under the pending row vpf_top:ir: remove the row
   fail slew/func/SS: 2664 pins over; worst hop_lower_3539/A 0.8551 ns (at most 0.32)

The ir check failed only on its pending row, which the run asked to
remove and which is removed: the drop is 1.54% on VDD (10.8 mV) and 1.50%
on VSS (10.5 mV) against the top's 2.0%, with the east ground strap in
place (2.02% on VSS on ``45c0511``, at the band's east edge). The worst
nodes now lie at SRAM supply pins inside the partitions, at (76.8, 214.4)
um on VDD and (407.4, 456.5) um on VSS. The macros, levels and record
checks and the routing check had not reported when the run was stopped
to land.

2. Against the previous run
---------------------------

The table compares the checks that were open on the layout of
``45c0511`` (record Third Sign-off Run of the Top) with this run.

===========  ===============================================  ===============================================
Check        ``45c0511``                                      This run, ``aa5acef``
===========  ===============================================  ===============================================
slack        passed, +19.3 ps at SS, +13.9 ps hold at FF      passed, 42 of 42 items
electrical   1,947 slew pins at SS, worst 0.722 ns            2,664 slew pins at SS, worst 0.855 ns
drc          passed on 778 windows                            79 via spacing markers on 778 windows
routing      17,107 markers in the first tiling, 16,656 of    418 markers in the first tiling, none at a
             them at partition pins                           partition pin
ir           1.70% VDD, 2.02% VSS                             1.54% VDD, 1.50% VSS, passes
===========  ===============================================  ===============================================

3. Routing check
----------------

In its first tiling (strips of 17 um tiles) the router's checker found
418 markers, none of which names a partition, against 16,656 at the
partitions' pins in the run of ``45c0511``: the pin wires of the abstract
removed that class. The rest are markers of the top's own wires, of
which 153 have no area::

   Lef58EolKeepOut 225, Metal Spacing 62, Lef58SpacingEndOfLine 52,
   Min Width 49, Corner Spacing 30

The router's own check of the same layout reports none, and the check
leaves out the markers that stand at the edge of a tile in only one of
its two tilings, so the figure that it would judge is not known. The
second tiling (21 um) had found 51 markers in its first two strips when
the run was stopped.

4. DRC
------

The DRC check failed on 78 V4 and one V5 spacing markers in its 778
sampled windows, all along the south edge of the upper partitions::

   fail rule/V4.S.1-2-3: 78 of 'Min. spacing between V4 : 33nm' at (466.62, 342.76) in vpf_top, ...
   fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (409.26, 342.83) in vpf_top

At (466.62, 342.73) the top's router had placed a VIA45 onto the M5 pin of
``u_lane4``, 12 nm inside the partition, next to the partition's own V4 on
the same wire, which the abstract does not show. The layout held 1,763
such vias on partition pins. The run of ``45c0511`` passed this check: its
abstract covered every stub with an obstruction on the pin's layer, so no
via could land there. Commit ``910cb09`` closes the metal layers below and
above each signal pin in the abstract, and its build has no via on a
partition pin (record Top Hops over the Lower Row, section 1). That layout
has not been through the DRC check.

5. Not run
----------

The partition's sign-off was not run again, and ``make signoff`` was not
run, so this run declares no release.

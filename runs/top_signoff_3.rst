.. ---------------------------------------------------------------------------
.. top_signoff_3.rst : third sign-off run of the top, commit 45c0511
.. ---------------------------------------------------------------------------

Third Sign-off Run of the Top
=============================

The top of commit ``45c0511`` (record Top Route without Markers: Partition
Abstract and Row Channel Mouths) was signed off with ``make signoff-top``
(10 threads) in the build of its own top-backend stage. The build's
partition is that of the ``make signoff`` run of commit ``47320ca``, which
was stopped once the top's change was found: its synthesis, layout, GDS,
netlist, SPEF and timing views are the same files, and only its abstract
was written again, which the partition's sign-off does not read. That
run's partition sign-off (``SIGNOFF PASS vpf_lane``, 28 passed, +56.9 ps
setup at SS, +9.3 ps hold at FF) stands in the build, where the top's
levels check reads it. Flat timing and the top's measurements ran beside
the sign-off on their own cores.

This is not a whole ``make signoff`` run, so it does not replace release
1.0.

1. Result
---------

The report had given the lines below when this record was written, after
3 h 40 min. The routing check was still running, in its second tiling (a
check runs the router's checker in tiles of 17 um and again of 21 um, and
leaves out markers at the tiles' edges), so the run's verdict and its
record of figures are not part of this record::

   PASS  structure    7 of 7 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 256 s
   PASS  bench        16 of 16 items passed, 282 s
   PASS  rtl          6 of 6 items passed, 343 s
   PASS  coverage     6 of 6 items passed, 347 s
   PASS  gatesim      24 of 24 items passed, 1151 s
   PASS  crossings    7 of 7 items passed, 1647 s
   PASS  placement    4 of 4 items passed, 1687 s
   PASS  mutants      2 of 2 items passed, 1990 s
   FAIL  lvs          7 of 8 items passed, 2699 s
   PASS  power        4 of 4 items passed, 6908 s
   PASS  grid         7 of 7 items passed, 7246 s
   FAIL  drc          3 of 4 items passed, 8062 s
   OPEN  electrical   7 of 13 items passed, 8904 s
   PASS  parasitics   3 of 3 items passed, 8907 s
   PASS  slack        42 of 42 items passed, 8912 s
   PASS  corners      11 of 11 items passed, 8912 s
   PASS  macros       7 of 7 items passed, 8913 s
   PASS  exceptions   3 of 3 items passed, 12030 s
   PASS  clocks       16 of 16 items passed, 12030 s
   PASS  constrained  19 of 19 items passed, 12030 s
   PASS  sdc          21 of 21 items passed, 12032 s
   FAIL  ir           1 of 2 items passed, 12517 s
   ...
   fail drop/VSS: 2.0221 % (at most 2), 14.2 mV at load_slew42627 (657.882, 71.55)

2. Against the release
----------------------

The table compares the open checks of release 1.0 (record Release 1.0:
Whole Sign-off Run of Commit d47add6) with this run.

===========  ===============================================  ===============================================
Check        Release 1.0, ``d47add6``                         This run, ``45c0511``
===========  ===============================================  ===============================================
slack        -23.0 ps at func SS on 28 ends                   passed, 42 of 42 items
electrical   1,910 slew pins at SS, worst 1.014 ns            1,947 slew pins at SS, worst 0.722 ns
lvs          7 shorts                                         passed (no short, no open)
drc          14 markers in 4 rules on 778 windows             passed on 778 of 3,886 windows
routing      109 violations in the sampled tiles              not finished; 17,107 markers in the
                                                              first tiling, section 2
===========  ===============================================  ===============================================

The lvs and drc checks failed only on their pending rows, which this run
asked to remove, and which are removed. The ir check fails: VSS drops
2.02% against the top's 2.0%, at the east edge of the band in the rows
just below the east funnel (1.84% at (154.2, 331.3) before), and VDD
1.70%.

In its first tiling the routing check found 17,107 markers, of which
16,817 have no area. 11,648 are M5 end-of-line keep-out markers at the
partitions' south pins and 5,008 M4 end-of-line keep-out markers at their
crossbar-edge pins, each between a top wire that ends on a pin and the
partition's own wire that continues from it::

   violation type: Lef58EolKeepOut
        srcs: net:net52857 inst:u_lane7
        bbox = (392.7120, 100.3080) - (392.7120, 100.3080) on Layer M5

The unbloated abstract gives each pin as its stub (0.084 um deep) and the
partition's wire beyond it as an obstruction that abuts the stub, so the
checker sees a line end where the layout has none. The drc check on the
merged GDS and the lvs trace find nothing there. The bloated abstract of
release 1.0 had merged the stubs into one obstruction instead, which the
router's own check flagged as 352 spacing markers. The other 451 markers
are spread over the die, and the second tiling may leave out those at the
first tiling's edges. The next abstract must carry each pin's wire beyond
its stub as part of the pin, or leave it out.

3. Own checks
-------------

Flat timing of both levels with extracted parasitics passed in both modes
at SS and FF (``runs/flat_timing.txt``)::

   mode   corner setup_wns_ps   setup_tns_ps setup_ends  hold_wns_ps    hold_tns_ps  hold_ends    cells  result
   func   SS             19.2            0.0          0         30.4            0.0          0   676324  pass
   func   FF            239.4            0.0          0          7.8            0.0          0   676324  pass
   shift  SS            112.0            0.0          0         30.4            0.0          0   676324  pass
   shift  FF            569.9            0.0          0          7.8            0.0          0   676324  pass

The top's measurements (``make measure-top``) passed::

   SCAN PASS 33 chains
   SLVT PASS build/vpf_top/final.v: 0 of 80596 own cells, 0.00% (limit 25%)
   IDLE PASS block idle with clock running at 11.58% of the workload (limit 15%), top and 8 partitions measured

The bank-read clocks lie further from the top's registers than in release
1.0: the SRAM clock pins of the partitions lie from -0.1 to +83.4 ps of
the mean of the top's registers at SS (-29.8 to +29.8 ps in release 1.0),
and from -1.4 to +73.2 ps at FF. The partitions' clock pins spread over
63 ps at FF (``u_lane7`` 178.5 ps, ``u_lane3`` 241.4 ps), against 42 ps
before. The tree was built anew on the placement with the row channel's
mouths kept free, and the branch to ``u_lane3`` came out longest. The
sign-off clocks check judges the port registers against their partitions'
latency (section 1), and slack and flat timing carry the skew.

4. Not run
----------

``make measure-lane`` was not run again: the partition's files are those
of release 1.0, whose partition idle figure (37.08%) stands. The hand-off
views were gathered by ``make handoff`` from this build.

``make partition-budgets`` on this layout's route stage found the same
picture as before: in the functional mode 17 of 39 port groups need more
than the partition's own constraints give (``xrsp_data`` 849.7 ps against
650 ps, ``scan_out`` 4,715.4 ps against 4,500 ps), and in the shift mode
one. The committed budget constraints remain those of commit ``1bb5287``,
which the specification's section 11 gives.

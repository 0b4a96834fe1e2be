.. ---------------------------------------------------------------------------
.. top_signoff_5.rst : fifth sign-off run of the top, commit 910cb09
.. ---------------------------------------------------------------------------

Fifth Sign-off Run of the Top
=============================

The top of commit ``910cb09`` (record Top Hops over the Lower Row) was
signed off with ``make signoff-top`` (10 threads) in the build of its own
top back end, on 25 and 26 December 2026. Its abstract carries each pin's
wire as part of the pin and closes the metal layers below and above each
signal pin, so that no top via lands on a pin. The build's partition is
the one signed off in the ``make signoff`` run of commit ``47320ca``
(``SIGNOFF PASS vpf_lane``, 28 checks), whose layout, netlist and timing
views are unchanged. Flat timing, the partition budgets and the top's
measurements ran beside it. This is not a whole ``make signoff`` run, so
it declares no release.

1. Result
---------

The report gave the lines below::

   PASS  size         2 of 2 items passed, 102 s
   PASS  structure    7 of 7 items passed, 126 s
   PASS  design       14 of 14 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 223 s
   PASS  bench        16 of 16 items passed, 229 s
   PASS  rtl          6 of 6 items passed, 312 s
   PASS  coverage     6 of 6 items passed, 331 s
   PASS  gatesim      24 of 24 items passed, 905 s
   PASS  mutants      2 of 2 items passed, 1879 s
   PASS  placement    4 of 4 items passed, 3129 s
   PASS  lvs          7 of 7 items passed, 5540 s
   PASS  power        4 of 4 items passed, 6329 s
   FAIL  drc          3 of 4 items passed, 7058 s
   fail pending/*: nothing fails under the pending row vpf_top:drc: remove the row
   PASS  crossings    7 of 7 items passed, 7380 s
   OPEN  electrical   7 of 13 items passed, 7756 s
   fail slew/func/SS: 2663 pins over; worst hop_lower_3732/A 0.779 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 7760 s
   PASS  slack        42 of 42 items passed, 7762 s
   PASS  corners      11 of 11 items passed, 7762 s
   PASS  grid         7 of 7 items passed, 8761 s
   PASS  clocks       16 of 16 items passed, 11739 s
   PASS  constrained  19 of 19 items passed, 11739 s
   PASS  sdc          21 of 21 items passed, 11740 s
   PASS  ir           2 of 2 items passed, 12167 s
   PASS  macros       7 of 7 items passed, 12184 s
   FAIL  routing      6 of 7 items passed, 17052 s
   fail pending/*: nothing fails under the pending row vpf_top:routing: remove the row
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL vpf_top (not signed off): 26 passed; failed: routing, drc; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The run took 4 h 44 min. The drc and routing checks failed only on their
pending rows, which the run asked to remove and which are removed. With
those rows gone, the one miss left at the top is the electrical check,
which stands in its pending row, so the same layout would end ``SIGNOFF
OPEN``. The top is not signed off.

Against the run of ``aa5acef`` (record Fourth Sign-off Run of the Top) the
drc check now finds no marker outside the classes that stock blocks break
too. It failed only on its pending row, which the run asked to remove and
which is removed. The vias on partition pins are gone: the 78 V4 and one
V5 spacing markers of ``aa5acef`` do not appear in any of the 778 sampled
windows. Every other check that passed on ``aa5acef`` passes again. The
slack check gives +23.0 ps setup at SS and +13.0 ps hold at FF in
``func``, the same as the flow's figures (+22.7 ps and +13.0 ps). The ir
check measures 1.54% on VDD and 1.50% on VSS, against the top's 2.0%.

===========  ===============================================  ===============================================
Check        ``aa5acef``                                      This run, ``910cb09``
===========  ===============================================  ===============================================
drc          78 V4 and 1 V5 spacing markers on 778 windows    no judged marker on 778 windows
electrical   2,664 slew pins at SS, worst 0.855 ns            2,663 slew pins at SS, worst 0.779 ns
slack        passed, 42 of 42 items                           passed, +23.0 ps setup at SS, +13.0 ps hold at FF
ir           1.54% VDD, 1.50% VSS                             1.54% VDD, 1.50% VSS
routing      not ended, 418 markers in the first tiling       no judged marker; opens, shorts and die checks pass
===========  ===============================================  ===============================================

The electrical check stays open on the hops over the lower row (record Top
Hops over the Lower Row, sections 4 and 5): 2,663 pins over the slew limit
at SS, 2,604 at TT and 2,569 at FF in both modes, worst
``hop_lower_3732/A`` at 0.779 ns.

2. Routing check
----------------

The check ran its two tilings over seven strips each. The tiling of 17 um
tiles found 334 markers (166 end-of-line keep-out, 84 minimum width, 30
end-of-line spacing, 28 corner spacing, 26 metal spacing) and the tiling
of 21 um tiles 86. No marker appears in both tilings, so each stands at
the edge of a tile in one of them, and the check leaves all of them out.
In the run of ``aa5acef`` the same held for the strips that had ended:
none of the 84 and 51 markers of the first two strips matched. The
check's items read::

   rules      0 violations
   opens      0 of 87817 signal nets open
   shorts     0 shorts
   inside     0 signal nets have a wire or pin wholly outside the die

Most strips ran after the other checks had ended, one at a time, so the
routing check ended 81 min after the ir check and set the run's length.

3. Beside the run
-----------------

Flat timing of ``910cb09`` passes in both modes at SS and FF: +23.1 ps
setup at SS and +0.3 ps hold at FF (``runs/flat_timing.txt``). Its worst
hold path runs from ``u_xbar_stage3.return_data_q[1][79]`` to
``scan_out[9]``. The flat run now also lists the worst slack through each
group of partition pins, which the specification's budget table sets
beside the partition budgets (Volume Persistence Filter Specification,
section 11).

The partition budgets were written from the finished top and its
extraction. Thirteen of 39 groups need more than the partition's own port
delays in ``func``, against 17 on the route stage of 24 December, and the
routed partition meets every budget (``make partition-budget-slack``)::

   partition budget slack func: WNS 21.2 ps
   partition budget slack shift: WNS 112.0 ps
   BUDGET SLACK PASS the routed partition meets its budgets in both modes

With every budget delay raised by 100 ps the same target failed, as it
must::

   partition budget slack func: WNS -78.8 ps
   BUDGET SLACK FAIL func: exit 1

``make measure-top`` passed::

   SCAN PASS 33 chains
   SLVT PASS build/vpf_top/final.v: 0 of 82223 own cells, 0.00% (limit 25%)
   IDLE PASS block idle with clock running at 11.43% of the workload (limit 15%), top and 8 partitions measured

The bank read clocks lie from -12.7 to +55.9 ps of the mean of the top's
registers at SS and from -7.8 to +66.9 ps at FF (-1.6 to +50.6 ps at SS on
``aa5acef``). The SRAM paths rest on the typical SRAM view, so these
figures are estimates.

4. Not run
----------

The partition's sign-off was not run again, and ``make signoff`` was not
run. The hand-off views of this layout were copied by ``make handoff``.

.. ---------------------------------------------------------------------------
.. top_signoff_1.rst : first whole sign-off run of the top level
.. ---------------------------------------------------------------------------

First Sign-off Run of the Top
=============================

The routed top of commit ``10e0e37`` (record Top Second Pass, section 4),
with the routed partition of commit ``2c5d1ce`` as its macro (LEF, GDS and
the SS, TT and FF timing views), was given to
``signoff run signoff/vpf_top.toml -j 4`` on six cores, from a clean
checkout of that commit with no lock folder beside it, so that the lock
check reported N/A. A first attempt stopped its netlist reader at the
partitions' lane_id ties, whose nets and instances shared a name; the
finish stage now gives such nets a suffix, and the run was started again.

1. Results
----------

The table lists each check with its outcome and figure.

=============  =========  ===================================================
Check          Outcome    Figure or cause
=============  =========  ===================================================
size           pass       2 of 2, cells inside the partitions not counted
design         pass       14 of 14
bench          pass       16 of 16, brick_cycles 43.25
coverage       pass       6 of 6, 100% with 5 points excluded
mutants        pass       all bars; one control survivor (record Top
                          Measurements and the README)
gatesim        pass       24 of 24
placement      pass       4 of 4
power          pass       4 of 4, each partition at the 71.8 mW of its run
corners        pass       11 of 11
grid           pass       7 of 7
macros         pass       7 of 7
clocks         pass       16 of 16
constrained    pass       19 of 19
exceptions     pass       3 of 3
sdc            pass       21 of 21
structure      fail       64 constant outputs and 66 unread inputs unlisted
equiv          fail       33 partition scan inputs rewired by stitching
rtl            fail       the same 33 scan inputs
crossings      fail       the top ring node's crossings unlisted
lvs            fail       253 shorts, 1 open
parasitics     fail       1 net without parasitics (the open net)
electrical     fail       2,112 pins over the slew limit at SS, 4 ports
                          without a buffer
slack          fail       setup -347.3 ps at SS, -70.5 ps at TT
ir             fail       6.78% on VDD, 9.55% on VSS against 2.0%
routing        fail       39 of 42 rule items, the router's markers, 1 open
drc            fail       spacing rules (M4.S.2 x410, M5.S.2 x96, M6.S.2 x44)
levels         open       the partition's run is OPEN
record         open       no runs/signoff.csv yet
=============  =========  ===================================================

The run took 124 minutes and ended::

   SIGNOFF FAIL vpf_top (not signed off): 16 passed; failed: equiv, rtl, structure,
   crossings, routing, ir, drc, lvs, parasitics, slack, electrical; open: levels, record

2. Configuration misses
-----------------------

Four checks failed on the configuration, not on the layout. The zero bits
15:12 of each filtered voxel and the unread bits 15:12 of each input voxel,
with ``vol_tlast`` and ``fill_tlast``, are now listed under ``[[allow]]``
with the specification's reasons. The ring node's synchronizers, reset
synchronizers and held data are listed under ``[[crossing]]``. The 33
partition scan inputs that stitching moves from the top's ports to the
top's flops are held at 0 with ``scan_en`` for the comparisons, since the
partition reads them nowhere in that mode; listing them among the inserted
ports was refused (``matches no port of the final netlist``). Run alone on
the same layout with the present configuration, the four checks pass::

   PASS  structure    7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed

3. Layout misses
----------------

The shorts, the open, the routing rule items and the drc markers are the
detailed router's: it ended with 3,039
markers, 453 of them shorts, at the top of the band beside the mouths of
the column channels and the hub. A reroute of every net in the markers,
tried afterwards on the same database, brought the markers to 2,071 and
the shorts to 290; it is now the flow's stage between routing and finish,
and the next layout will take it. The open net is the one net that the
parasitics check finds unannotated.

The slew misses lie on the unbuffered runs between the band and the upper
partitions, about 240 um of wire on M3, M5 and M7 (design review V2)::

   fail slew/func/SS: 2112 pins over; worst rebuffer34363/A 1.258 ns (at most 0.32)
   fail port_buffers: 4 ports meet logic with no buffer or pad between:
        filt_tvalid, ring_din_valid, ring_rst_n, scan_out[32]

Setup misses at SS on the same hops, timed with the partitions' views::

   fail setup/func/SS: -0.34732 ns, u_xbar.request_data_q[26]$_DFF_P_/QN to u_lane2/breq_data[0];
        102 of 32912 endpoints miss
   fail output_setup/func/SS: -0.003563 ns, u_clocks.u_core_reset_sync.stage2$_DFF_PN0_/QN to spill_tvalid

Flat timing across both levels reads the same paths at -270.6 ps
(``runs/flat_timing.txt``). Hold is met at every corner.

The static drop reaches 6.78% on VDD and 9.55% on VSS, with the supply
taken at the 61 M9 pin shapes of each net, at cells next to the funnels
at the top of the band::

   fail drop/VDD: 6.7774 % (at most 2), 47.4 mV at rebuffer7345 (656.1, 70.2)
   fail drop/VSS: 9.5531 % (at most 2), 66.9 mV at rebuffer11031 (179.928, 98.55)

The band's rails reach the M7 straps through stacked vias at 10.8 um, and
the rows split around each funnel leave short rail pieces beside it; the
grid there was not analysed further in this pass.

.. ---------------------------------------------------------------------------
.. top_signoff_7.rst : top clock balance, hold repair and port budgets
.. ---------------------------------------------------------------------------

Seventh Sign-off Run of the Top: Registers at the Block's Clock Arrival
=======================================================================

The layout of commit ``268aee9`` missed flat timing by 7.2 ps at ``func``
SS on ``filt_tready`` to ``u_out.out_valid_q``, and the routed partition
missed the ``func`` budget of ``hfill_data`` by 45.0 ps. The top was laid
out again from its route stage on 26 December 2026, with the flow of
commit ``738d073`` and the budget script of ``f509f5e``, and signed off
after the partition's sign-off of the same build. The partition's layout
did not change.

1. Causes
---------

Flat timing counts the top's port delays from the mean clock arrival of
all the block's registers, which the partitions' registers decide. On the
finished top of ``268aee9`` the top's own registers stood 30.8 ps ahead of
the partitions' registers at SS on the extraction (top mean 632.9 ps, the
partitions' clock pins plus their mean latency of 309.9 ps), although the
tree builder had balanced them to within 1 ps on the global routes of the
clock stage (686.5 ps against 377.1 + 309.9 ps). The estimated clock wires
delay the top's long branches more than the extraction does, so each port
register lost about 30 ps of its input budget in flat timing and gave as
much to output hold.

The failing path also carried four hold buffers, 177 ps at SS, which the
top's own hold check did not need: hold slack through them was +32.5 to
+41.9 ps at FF in the top's sign-off. Of the 11,936 hold buffers of that
top, 8,092 came from the hold repair on the global routes, whose estimate put the top's
register clocks about 60 ps later at FF than the extraction. The median
hold slack through the hold buffers of the routed layout was 102 ps at FF.

The budget of a port group took the latest arrival of any pin of the
group on any of the eight partitions, with the weakest driver of any of
them, and the partition's slowest path from any pin of the group was timed
against it. On the same top, budgets written one port at a time gave
+26.0 ps on ``hfill_data`` where the group budget gave -45.0 ps.

2. Fixes
--------

- The route stage repairs setup only. Hold is repaired on the extraction
  in the ECO rounds, with margins of 15 and 10 ps.
- The first ECO round measures the gap between the top's registers and
  the partitions' registers at SS on the extraction, and delays the one
  branch that clocks all 13,611 top registers (``clkbuf_2_0_0_clk``) by a
  buffer in front of it while the gap exceeds half a buffer's delay.
- ``make partition-budgets`` writes a budget for each port, with the
  weakest driver or largest load of that port's eight pins.

A first run with the route stage change alone left the four hold buffers
of the repair stage in place (they are inserted on the placement's
estimate) and failed flat timing at -9.3 ps setup on eight ends and
-4.6 ps hold at FF on ``u_xbar_stage1.return_data_q[1][104]`` to
``scan_out[9]``, since the output hold of the ports had rested on the
surplus buffers. A copy of the partition's timing view with its clock
tree paths set to the mean latency was tried at the clock stage and
stopped there: the tree builder already balanced the top's registers to
the mean on the global routes, which placed the gap after the clock stage.

3. Layout
---------

The back end from the route stage took 23 min on 4 threads. The first
ECO round found the top's registers 33.1 ps ahead and left 9.0 ps after
one buffer, then added 8,070 hold buffers on the extraction, most of them
on paths from the partitions, which the later top clock made shorter.

=====================================  ================  ================
Figure                                 ``268aee9``       ``738d073``
=====================================  ================  ================
Setup at SS, finish                    +20.8 ps          +20.5 ps
Hold at FF, finish                     +12.4 ps          +19.5 ps
Cell area with the partitions          296,477.3 um2     296,537.5 um2
Hold buffers                           11,936            12,689
Global route overflow after repair     5 gcells          20 gcells
Router markers                         0                 0
Top registers at SS, mean              632.9 ps          657.7 ps
Partitions' registers less the top's   +30.8 ps          +8.9 ps
Flat timing, setup at func SS          -7.2 ps           +13.0 ps
Flat timing, hold at FF                +3.0 ps           +9.2 ps
Budget slack, func                     -45.0 ps          +7.7 ps
Budget slack, shift                    +112.0 ps         +112.0 ps
Groups looser than the layout          15 of 39          20 of 39
=====================================  ================  ================

The global route after the route stage's repair overflowed 20 gcells, at
the mouth of the row channel over column 3 where the hops meet the band
(x = 466.8 um, y = 331.7 to 339.2 um), against 5 before; the detailed
router ended without a marker after the route stage and after both ECO
rounds. Twenty port groups now need more than the partition's own port
delays, against fifteen, because the top's registers launch 24.8 ps later
into the partitions; the routed partition meets every budget.

Flat timing gave the lines below (``runs/flat_timing.txt``)::

   func   SS             13.0            0.0          0         30.4            0.0          0   681368  pass
   func   FF            227.9            0.0          0          9.2            0.0          0   681368  pass
   shift  SS            112.0            0.0          0         30.4            0.0          0   681368  pass
   shift  FF            569.9            0.0          0          9.2            0.0          0   681368  pass
   setup      13.0  spill_tready -> u_dma.out_data_q[71]$_DFFE_PP_/D

and the partition against its budgets::

   partition budget slack func: WNS 7.7 ps
   partition budget slack shift: WNS 112.0 ps
   BUDGET SLACK PASS the routed partition meets its budgets in both modes

4. Sign-off
-----------

``make signoff-lane`` (8 threads) ran first, on the unchanged partition,
and took 45 min::

   PASS  slack        36 of 36 items passed, 844 s
   PASS  routing      6 of 6 items passed, 1705 s
   SIGNOFF PASS vpf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff-top`` (10 threads) then took 3 h 6 min, most of it in the
routing check's strips::

   OPEN  electrical   7 of 13 items passed, 2828 s
   fail slew/func/SS: 2620 pins over; worst hop_lower_3700/A 0.691 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 2830 s
   PASS  power        4 of 4 items passed, 3047 s
   PASS  ir           2 of 2 items passed, 4101 s
   PASS  clocks       16 of 16 items passed, 6128 s
   PASS  lvs          7 of 7 items passed, 6697 s
   PASS  drc          3 of 3 items passed, 6935 s
   PASS  routing      6 of 6 items passed, 11159 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN vpf_top (not signed off): 28 passed; open: electrical; not applicable: frozen, ...

The electrical check is open on its slew items alone, under their pending
row, so the top is still not signed off. The run recorded its figures in
``runs/signoff.csv``, which was restored afterwards to those of the last
whole ``make signoff``. The table compares it with the run of
``268aee9``.

===========  ==========================================  ==========================================
Check        ``268aee9``                                 ``738d073``
===========  ==========================================  ==========================================
slack        +15.6 ps setup SS (``filt_tready`` to       +15.8 ps setup SS (``spill_tready`` to
             ``u_out.out_valid_q``), +12.3 ps hold FF    ``u_dma.out_data_q[71]``), +19.5 ps hold FF
electrical   2,581 slew pins at SS, worst 0.739 ns       2,620 slew pins at SS (2,565 TT, 2,532
                                                         FF), worst 0.691 ns
clocks       port registers within 10.7 ps of the mean   port registers within 11.3 ps of the mean
             (632.9 ps), clock slew 36.3 ps at TT        (657.7 ps), clock slew 35.9 ps at TT
ir           1.54% VDD, 1.50% VSS (rerun)                1.54% VDD, 1.50% VSS
power        620.1 mW (rerun)                            620.2 mW
drc, lvs,    pass, 0 violations, opens and shorts        pass, 0 violations, opens and shorts
routing
levels       failed on the order of the runs             passed
===========  ==========================================  ==========================================

The slew figure moved by 39 pins with the new route; every pin over the
limit still lies on the hops over the lower row, whose cause and attempts
the pending row gives. Two more figures are worse than on ``268aee9``:
the global route after the route stage's repair (20 gcells against 5) and
the number of port groups that need more than the partition's own port
delays (20 against 15), both given in section 3.

5. Beside the run
-----------------

``make measure-top`` passed beside the sign-off: 33 chains shift, no own
cell of the top is SLVT (0 of 85,640, 1.87% of the block), and the block
idle with its clock running draws 11.70% of its workload's standard-cell
power. The bank read clocks lie from -20.6 to +42.9 ps of the top's
registers at SS and from -19.0 to +53.2 ps at FF (+0.5 to +69.4 ps and
-4.4 to +69.1 ps on ``268aee9``), estimates on the typical SRAM view.
``make partition-budgets-selftest`` passed with the per-port budgets. The
partition's scan shift, SLVT share and idle power were not run again,
since its layout did not change, and no whole ``make signoff`` has judged
this commit.

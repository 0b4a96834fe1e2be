=============================================
Top first pass: placement and global route
=============================================

The top was synthesized, floorplanned, placed and globally routed with the
partition's own abstract and SS timing view, taken from the placed and
routed partition (outline 133.0 x 266.0 um). The run is the make targets
top-synth to top-groute in build/vpf_top, with ideal clocks at the SS corner
in the functional mode. The partition's timing view carries its own clock
tree, so its clock pins are timed about 280 to 330 ps ahead of the top
registers. No clock tree, hold repair, detailed route or extraction was run,
so every figure is an estimate.

1. Result
---------

The table below gives the figures of the run. The top RTL is that of
commit d49ca57, which holds the crossbar stage of each partition in the
band.

=====================  ===========================================
Item                   Figure
=====================  ===========================================
Outline                566.7 x 614.0 um, aspect 1.083
Channels               11.57 um between columns, 11.68 um between rows
Band                   70.3 um
Synthesis              39,376 cells, 13,712 registers
Placed cells           61,765 without taps and partitions (3,375 taps)
Place WNS / TNS        +21.8 ps / 0 (mean wire estimate)
Route WNS / TNS        -149.8 ps / -2.95 ns, 136 ends
Hold (untreated)       -20.2 ps, port inputs to port registers
Route overflow         16,647 gcells, 48,559 tracks in total
DRC                    not run
Run time               synthesis 8 s, floorplan 3 s, placement 2 min 12 s,
                       global route 1 min 29 s, on 4 threads
=====================  ===========================================

The router's final report reads::

  Layer  Resource  Demand   Usage   Overflow
  M2     2226930   720754   32.37%  12698
  M4     1946368   810520   41.64%   6003
  M6     1518118   582781   38.39%  12605
  M7     7871933   2187075  27.78%   7241

2. Worst paths
--------------

All worst ends at global route are hops of the upper row that have no
repeater site between the partition pin and the band::

  -149.8 clk u_lane4 -> u_xbar_stage4.return_data_q[1][28]
  -100.9 clk u_lane2 -> u_xbar_stage2.return_data_q[1][32]
   -73.5 clk u_xbar.slot_q[0] -> u_xbar.return_data_q[461]

In the first, the partition output drives about 340 um of M7 over the
lower row alone (544 ps from its clock pin to its output), and the first
buffer in the band takes 695 ps on the slow edge it receives. A stronger
output driver on the partition's crossbar and stream outputs, or a
repeater site beside the upper row's pins, would close it. The hub's slot
select (u_xbar.slot_q) is a fan-out of about 1,000 mux selects and misses
by 73 ps.

3. Overflow
-----------

About 3,000 nets have a horizontal route across the band's centre line
(1,158 on M2, 1,133 on M4, 817 on M6), against about 2,150 in the plan, and
no gcell on that line overflows. The overflow lies at the mouths of the two
crossbar channels, in the band
between them and the hub, and in the gcells over the lower row next to its
crossbar pins, where the lower row's 2 x 334 crossbar wires cannot all
turn down a channel of 11.6 um. The centre column channel and the row
channel are nearly clear.

4. Changes against the trials
-----------------------------

A run with repeater rows in the row channel (all else equal) gave
-145.7 ps and 18,273 gcells of overflow, and resized port registers drifted
into the row channel, so the channels now keep no rows. A run with the
partition clock pins shifted by a latency of their own was discarded:
OpenSTA already takes the partition's clock tree from its timing view.

A run with the M7 supply straps at 43.2 um in place of 21.6 um (all else
equal) gave -102.3 ps, a TNS of -0.78 ns and 15,290 gcells of overflow. It
halves the straps that feed the partitions, and the drop was not analysed,
so the grid keeps 21.6 um.

A trial that turned the crossbar edges of columns 1 and 4 outwards, to
margins of 12 um at the die's west and east edges, so that each column
channel faces one crossbar edge only, did worse: 674,526 tracks of overflow
and -1,315.6 ps at global route. It was a rough trial (the margins were not
blocked, and the lane-to-column table of the RTL was left as it was), so it
rules the idea out for this pass only.

5. Checks
---------

The stage checks were each seen to fail once on a bad constraint file: a
set_output_delay on a port pattern that matches nothing stopped the
floorplan target (STA-0366, port 'ring_doubt*' not found), and a file
without the ring output delays stopped the place target ("There are 17
output ports missing set_output_delay").

The floorplan check passes on this layout::

  check_top_floorplan: outline 566.730 x 613.980 um (aspect 1.083), band 70.272 um,
  channels 11.574 11.574 11.574 11.682 um, 1145 pins
  check_top_floorplan: PASS

The picture of the placed top is build/vpf_top/vpf_top.png. Not run: the
shift mode, the fast corner, the clock tree, hold repair, detailed routing,
drop analysis and sign-off.

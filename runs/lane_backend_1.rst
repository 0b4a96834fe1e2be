.. ---------------------------------------------------------------------------
.. lane_backend_1.rst : first lane back end, placement to routed views
.. ---------------------------------------------------------------------------

First routed lane
=================

The placed lane was taken through scan stitching, the clock tree, repair,
routing, fill, extraction, the GDS merge and the hand-off views by
``make lane-backend`` (``tools/backend.mk``), on lane RTL commit ``51f9c4a``.
Every stage ran on 5 threads. The figures below are those of that run; the
earlier runs of the same evening only changed the steps named in sections 2
to 5.

1. Results by stage
-------------------

The table gives the worst slack at each stage: setup at SS, hold at FF,
with 5% derates (10% on the SRAM), from estimates up to the global route and
from extracted parasitics at the end. Placement times ideal clocks.

===============  =========  =========  =========  ===================  =======  ========  ======
Stage            WNS (ps)   TNS (ps)   Hold (ps)  Overflow             Markers  Area um2  Time s
===============  =========  =========  =========  ===================  =======  ========  ======
place            +44.1      0          -8.7 (SS)  n/a                  n/a      19,318    20
cts              -63.1      -353.7     -38.5      n/a                  n/a      n/a       17
repair           +43.2      0          +10.0      n/a                  n/a      20,622    25
global route     -60.3      n/r        +2.1       0 (122 edges over    n/a      n/a       n/a
                                                  the 25% reserve)
after GR repair  +42.2      n/r        +9.8       0 (99 edges)         n/a      n/a       67
final            +47.8      0          +4.6       n/a                  9        20,811    26
===============  =========  =========  =========  ===================  =======  ========  ======

n/r: not recorded. The global-route rows share the route stage's 67 s, of
which detailed routing took most. The GDS merge took 103 s and each view a
few seconds. The final lane holds 71,780 cells besides 490,831 fillers and
2,648 taps (19,514 flops, 1,814 clock buffers, 17,529 repair buffers) and
the twelve SRAMs, at 59% utilization of the 133.0 x 266.0 um core. Hold at
SS is +9.4 ps and setup at FF +159.6 ps.

2. SRAM clocks
--------------

A first tree hung each SRAM's clock pin, after the tree was built, on the
nearest leaf net that clocks ungated flops. Most flops next to the SRAMs
are behind clock gates, so those leaves lay 19 to 134 um from the pins and
five SRAMs shared one of them. Each SRAM now gets a buffer of its own at its
clock pin before the tree is built, which the tree balances as a gate among
the registers. The gap of each SRAM's clock arrival from the registers'
mean, after extraction, is given below.

======  ==============  ====================  =============
Corner  Register mean   SRAM gaps (ps)        Port registers
======  ==============  ====================  =============
SS      321.8 ps        -14.6 to +1.4         within 9.6 ps
FF      193.2 ps        -5.3 to +8.5          within 6.6 ps
======  ==============  ====================  =============

The clk tree has 1,793 buffers, a latency of 330 to 360 ps at SS and 29 ps
of skew by the tree builder's estimate. Clock wires are estimated on M5.

3. Scan enable
--------------

Placement's repair had left the enable a chain of about 1,000 buffers and
inverters in 14 levels, with nets up to 170 um long. Later repair steps do
not touch it, because case analysis holds the enable in both modes, and
``repair_design -case_ports`` mends only the port's own net. After
extraction nine SE pins missed the 320 ps slew limit:

::

   u_bank.fill_data_q[222]$_DFF_P_/SE    320.00  378.41  -58.41 (VIOLATED)

The enable is now rebuilt at stitching as a tree by location: leaf buffers
of up to 24 loads in 12 um bins and up to 12 buffers a node above, 1,036
buffers in 6 levels, with one root buffer at the port. No pin misses a slew,
capacitance or fanout limit after extraction. A first version named the
buffers like their nets, which the netlist reader of sign-off refused
(``Cannot add cell `\scan_enable_0_0'``); the buffers now carry their own
names.

4. Scan chains and ports
------------------------

The chains are stitched by location after placement, four on clk and one
on ring_clk, and read back from the routed netlist. Every flop inverts, so
a chain's parity is its length modulo two, and the shift simulation must
expect scan_out inverted for an odd chain.

=====  ==========  =============  ========  ======
Chain  Ports       Clock          Length    Parity
=====  ==========  =============  ========  ======
0      scan_*[0]   clk            4,860     even
1      scan_*[1]   clk            4,860     even
2      scan_*[2]   clk            4,860     even
3      scan_*[3]   clk            4,859     odd
4      scan_*[4]   ring_clk       75        odd
=====  ==========  =============  ========  ======

No chain changes clock, so none has a lockup latch. The stages of each
synchronizer follow each other in their chain. The hold check at SI of the
ASAP7 scan flop does not depend on SE, so the functional hold repair also
covers the shift paths: it inserted 11,354 hold buffers at the repair stage
and 2,008 more at the global route, most of them on flop-to-flop scan
connections. Every switching port has a BUFx2 of its own (595 inputs and
621 outputs).

5. Open items
-------------

The router leaves nine markers, one Metal Spacing on M4 at the top edge of
every SRAM that has another SRAM directly above it:

::

   violation type: Metal Spacing
           srcs: net:_019771_ inst:u_bank.g_sram\[0\].u_sram.u_ram
           bbox = (16.6960, 139.9200) - (16.7200, 139.9680) on Layer M4

The SRAM rows abut, and the clock and chip-enable pins lie within 0.6 um
of the macro's top edge. A gap between the rows in the floorplan is the
expected cure; it was not tried here. The global route ends with no
overflow against the real track count, but 99 gcell edges use part of the
25% reserve. The kit's fast SIMPLE RVT library groups the XOR2 and XNOR2
A-to-Y arcs otherwise than the slow one, and the timer passes those arcs by
at FF (STA-1122); hold through those four cells at FF is therefore not
checked by the flow. The technology LEF has no antenna rules, so the
antenna check runs and cannot find anything.

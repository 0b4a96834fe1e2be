.. ---------------------------------------------------------------------------
.. lane_backend_2.rst : second routed lane, SRAM rows apart
.. ---------------------------------------------------------------------------

Second routed lane
==================

The lane was routed again by ``make lane-backend`` on lane RTL ``019870e``,
with the SRAM rows 0.192 um apart in the floorplan and 20% of each slew
limit kept in hand at the global route. The router's nine markers at the
SRAMs' top edges, section 5 of the record "First routed lane", are gone,
and the flow
finds no slew, capacitance or fanout violation after extraction.

1. Results by stage
-------------------

The table gives setup at SS and hold at FF as in the first record.

===============  =========  =========  =========  ===================  =======  ========  ======
Stage            WNS (ps)   TNS (ps)   Hold (ps)  Overflow             Markers  Area um2  Time s
===============  =========  =========  =========  ===================  =======  ========  ======
place            +4.0       0          -8.7 (SS)  n/a                  n/a      19,400    38
cts              -109.8     -567.4     -45.2      n/a                  n/a      n/a       40
repair           +39.1      0          +10.0      n/a                  n/a      20,713    58
global route     -84.9      n/r        +4.7       0 (152 edges over    n/a      n/a       n/a
                                                  the 25% reserve)
after GR repair  +14.6      n/r        +10.0      0 (155 edges)        n/a      n/a       117
final            +29.0      0          +7.0       n/a                  0        20,886    48
===============  =========  =========  =========  ===================  =======  ========  ======

The final lane holds 72,293 cells besides 487,201 fillers and 2,647 taps
(19,801 flops, 1,895 clock buffers, 17,502 repair buffers) and the twelve
SRAMs, at 59% utilization. Hold repair inserted 11,702 buffers after the
tree and 1,866 at the global route. The clk tree has 1,870 buffers, a
latency of 352 to 375 ps at SS and 24 ps of skew by the tree builder's
estimate. After extraction the SRAM clocks lie within -9.0 to +7.6 ps of
the registers' mean at SS and -1.6 to +12.5 ps at FF, and the port
registers within 7.0 ps.

2. Scan chains
--------------

The chains were read back from the routed netlist.

=====  ==========  =============  ========  ======
Chain  Ports       Clock          Length    Parity
=====  ==========  =============  ========  ======
0      scan_*[0]   clk            4,931     odd
1      scan_*[1]   clk            4,931     odd
2      scan_*[2]   clk            4,931     odd
3      scan_*[3]   clk            4,930     even
4      scan_*[4]   ring_clk       78        even
=====  ==========  =============  ========  ======

The placement of this RTL drove the scan enable through a CKINVDCx16
inverter, which the enable tree's first version did not know as an
inverter and stopped on. CKINV and HB cells now count as inverters and
buffers.

3. Not run
----------

No whole sign-off run was made on this layout, and its routing and DRC
were not checked by sign-off. On the first layout, sign-off's routing
check, which reads the wires with OpenROAD's checker, found markers that
the router does not report (record "First sign-off run of the lane").

4. Enable tree kept as built
----------------------------

Sign-off's electrical check of this layout found 25 pins over the slew
limit on one leaf of the scan enable tree, which repair had merged and
weakened (record "First sign-off run of the lane", section 5). The tree
is now marked untouchable once built, and repair no longer buffers nets
held by case analysis. The lane was routed again on the same RTL.

===============  =========  =========  =========  ===================  =======  ========
Stage            WNS (ps)   TNS (ps)   Hold (ps)  Overflow             Markers  Area um2
===============  =========  =========  =========  ===================  =======  ========
repair           +39.0      0          +10.0      n/a                  n/a      n/a
global route     -68.3      n/r        +3.2       0 (164 edges)        n/a      n/a
after GR repair  +46.3      n/r        n/r        0 (155 edges)        n/a      n/a
final            +51.9      0          +6.4       n/a                  0        20,901
===============  =========  =========  =========  ===================  =======  ========

The final lane holds 72,438 cells besides 486,717 fillers and 2,647 taps,
at 59% utilization, with the same chains as in section 2. The port
registers lie within 7.6 ps of the registers' mean clock arrival and the
SRAM clocks within -9.2 to +12.0 ps at both corners.

Sign-off's electrical check, run alone on this layout, still finds one pin
over the slew limit, the test enable of one clock gate:

::

   fail slew/func/SS: 1 pins over; worst u_blend.u_table_gate.u_icg/SE 0.4038 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst u_blend.u_table_gate.u_icg/SE 0.3329 ns (at most 0.32)

The same pin fails in the shift mode. Its leaf of the enable tree was not
examined further. Routing, DRC and the other checks were not run on this
layout.

.. Written by flow/top/floorplan.py from the synthesized netlist; do not edit.

=====  ====  ================  =========  ========  =====  =======  ================  ===================
Order  Edge  Port              Direction  Bits      Layer  x (um)   y (um)            Budget
=====  ====  ================  =========  ========  =====  =======  ================  ===================
1      west  ``vol_tdata``     input      0 to 255  M4     0.000    4.044 to 28.524   450 ps input delay
2      west  ``vol_tvalid``    input      --        M4     0.000    28.620            450 ps input delay
3      west  ``vol_tlast``     input      --        M4     0.000    28.716            450 ps input delay
4      west  ``vol_tuser``     input      --        M4     0.000    28.812            450 ps input delay
5      west  ``vol_tready``    output     --        M4     0.000    28.908            500 ps output delay
6      west  ``fill_tdata``    input      0 to 255  M4     0.000    29.004 to 53.484  450 ps input delay
7      west  ``fill_tvalid``   input      --        M4     0.000    53.580            450 ps input delay
8      west  ``fill_tlast``    input      --        M4     0.000    53.676            450 ps input delay
9      west  ``fill_tuser``    input      --        M4     0.000    53.772            450 ps input delay
10     west  ``fill_tready``   output     --        M4     0.000    53.868            500 ps output delay
11     east  ``filt_tdata``    output     0 to 255  M4     661.554  4.044 to 28.524   500 ps output delay
12     east  ``filt_tvalid``   output     --        M4     661.554  28.620            500 ps output delay
13     east  ``filt_tlast``    output     --        M4     661.554  28.716            500 ps output delay
14     east  ``filt_tuser``    output     --        M4     661.554  28.812            500 ps output delay
15     east  ``filt_tready``   input      --        M4     661.554  28.908            450 ps input delay
16     east  ``spill_tdata``   output     0 to 255  M4     661.554  29.004 to 53.484  500 ps output delay
17     east  ``spill_tvalid``  output     --        M4     661.554  53.580            500 ps output delay
18     east  ``spill_tlast``   output     --        M4     661.554  53.676            500 ps output delay
19     east  ``spill_tuser``   output     --        M4     661.554  53.772            500 ps output delay
20     east  ``spill_tready``  input      --        M4     661.554  53.868            450 ps input delay
=====  ====  ================  =========  ========  =====  =======  ================  ===================

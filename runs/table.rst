.. ---------------------------------------------------------------------------
.. table.rst : table of the implementation runs
.. ---------------------------------------------------------------------------

Runs
====

The table lists every run that decided something, in order. WNS and TNS are
setup at SS in the functional mode (ideal clocks up to global route), hold
is the worst hold slack (FF after the clock tree, SS before it), overflow is
in global-route gcells, and area is the standard-cell and macro area over
the core. The record named in the last column gives the cause, the fix and
the report lines.

==============================  ============  ========  =========  =========  ========  ======  ==============  ======================
Run                             Stage         WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC     Area (um2)      Record
==============================  ============  ========  =========  =========  ========  ======  ==============  ======================
Lane, 72k cells, empty channel  placement     -191.0    -10,792.6  -8.7       --        --      21,475 (54%)    lane_first_place.rst
Lane, 72k cells, channel rows   placement     0.0       0.0        -8.7       --        --      21,453 (54%)    lane_first_place.rst
Lane 51f9c4a, 133 x 266 um      placement     +44.1     0.0        -8.7       --        --      19,318 (54.6%)  lane_first_place.rst
Lane 51f9c4a                    clock tree    -63.1     -353.7     -38.5      --        --      --              lane_backend_1.rst
Lane 51f9c4a                    repair        +43.2     0.0        +10.0      --        --      20,622          lane_backend_1.rst
Lane 51f9c4a                    global route  +42.2     n/r        +9.8       0         --      --              lane_backend_1.rst
Lane 51f9c4a                    final         +47.8     0.0        +4.6       0         9       20,811 (59%)    lane_backend_1.rst
Top, stand-in partition view    placement     -167.5    -14,500    --         --        --      --              top_standin_trials.rst
Top d49ca57                     placement     +21.8     0.0        -20.3      --        --      292,383         top_first_pass.rst
Top d49ca57                     global route  -149.8    -2,950     -20.2      16,647    --      292,383         top_first_pass.rst
Lane 018d75e, 133 x 266 um      final         +23.8     0.0        +7.2       0         0       21,265 (60%)    lane_signoff_2.rst
Lane 018d75e                    sign-off      +33.5     0.0        +6.3       --        0       --              lane_signoff_2.rst
Top, R0 columns, band 70 um     global route  -209.2    -3,829     -20.2      3,426     --      292,020         top_second_pass.rst
Top, band 100, ring north, tie  global route  --        --         --         2,429     --      --              top_second_pass.rst
Top, funnels below the mouths   global route  -257.6    -4,747     -8.1       1,399     --      293,296         top_second_pass.rst
Top 5c243e9, lane aspect 2.0    detailed      --        --         --         1,592     40,403  --              top_second_pass.rst
Lane 2c5d1ce, 153.6 x 230.6 um  placement     +41.2     0.0        -8.7       --        --      19,409 (55%)    top_second_pass.rst
Lane 2c5d1ce                    final         +21.5     0.0        +5.9       0         0       21,157 (60%)    top_second_pass.rst
Lane 2c5d1ce                    sign-off      +55.0     0.0        +3.4       --        0       --              lane_signoff_3.rst
Top fc9ac1b                     global route  -561.3    n/r        -29.5      468       --      --              top_second_pass.rst
Top fc9ac1b                     final         -270.6    -4,721     +12.7      --        3,039   295,828         top_second_pass.rst
Top 10e0e37                     sign-off      -347.3    n/r        met        --        3,039   --              top_signoff_1.rst
Top 5a74d7f, soft channel rows  global route  -140.1    -816       -8.0       92        --      295,412         top_repeater_rows.rst
Top 5a74d7f, channel rows open  global route  -124.6    -1,077     -8.1       192       --      294,832         top_repeater_rows.rst
Top 5a74d7f                     repair        +29.1     0.0        +10.0      --        --      295,329         top_repeater_rows.rst
Top 5a74d7f                     route (GR)    -367.7    n/r        +12.3      222       --      --              top_repeater_rows.rst
Lane c2a519d                    final         +34.2     0.0        +7.6       0         0       --              lane_rtl_names.rst
Top, layer ranges, no xtalk     global route  -113.7    n/r        -8.4       446       --      294,808         top_upper_wires.rst
Top, M7 straps 10.8 um          route (GR)    -314.3    n/r        -27.5      424       --      --              top_upper_wires.rst
Top, band strips, M7 counted    route (GR)    -308.9    n/r        -17.8      11        --      --              top_upper_wires.rst
Top, obstructions, M4 to M7     route (GR)    -317.6    n/r        n/r        194       --      294,836         top_upper_wires.rst
Top f80349a, obstructed         route (GR)    -156.2    n/r        +11.5      153       --      --              top_route_eco.rst
Top f80349a, obstructed         route         n/r       n/r        n/r        --        722     --              top_route_eco.rst
Top 96d66e6, marker ECO         final         -131.0    -408.7     +6.8       --        559     296,218.6       top_route_eco.rst
Top 4659b70, timing ECO         final         +0.4      0.0        +12.2      --        543     296,236.9       top_route_eco.rst
Top d47add6, make signoff       final         -5.4      -5.4       +12.2      153       480     296,236.4       release_1_0.rst
Top d47add6, make signoff       sign-off      -23.0     -163.9     met        --        480     --              release_1_0.rst
Top b2bc873, ECO on OpenROAD    route         n/r       n/r        n/r        153       768     --              top_eco_extraction.rst
Top b2bc873, ECO on OpenROAD    final         +10.8     0.0        +11.8      --        552     296,247.5       top_eco_extraction.rst
Top b2bc873, slack check only   sign-off      +11.2     0.0        +11.8      --        552     --              top_eco_extraction.rst
Top 47320ca, top-backend        route         -156.2    n/r        +11.5      153       768     --              top_abstract_mouths.rst
Top 47320ca, top-backend        final         +10.8     0.0        +11.8      --        552     296,247.5       top_abstract_mouths.rst
Top 45c0511, abstract, mouths   route         -41.0     n/r        +10.9      1         0       --              top_abstract_mouths.rst
Top 45c0511, abstract, mouths   final         +18.7     0.0        +13.9      --        0       295,812.7       top_abstract_mouths.rst
Top 45c0511, sign-off           sign-off      +19.3     0.0        +13.9      --        0       --              top_signoff_3.rst
Top f463af4, pin wires, strap   route         -166.3    n/r        +9.8       201       240     --              top_hops.rst
Top f463af4, pin wires, strap   final         -26.8     -31.9      +11.0      --        1,834   296,399.9       top_hops.rst
Top aa5acef, hop repeaters      route         -93.5     n/r        +10.0      5         0       --              top_hops.rst
Top aa5acef, hop repeaters      final         +0.1      0.0        +11.8      --        0       296,553.0       top_hops.rst
Top aa5acef, sign-off           sign-off      met       0.0        met        --        79      --              top_signoff_4.rst
Top 910cb09, no via on pins     route         -4.4      n/r        +4.9       4         0       --              top_hops.rst
Top 910cb09, no via on pins     final         +22.7     0.0        +13.0      --        0       296,659.7       top_hops.rst
Top 910cb09, sign-off           sign-off      +23.0     0.0        +13.0      --        0       --              top_signoff_5.rst
Top 268aee9, ring node mend     final         +20.8     0.0        +12.4      5         0       296,477.3       top_signoff_6.rst
Top 268aee9, sign-off           sign-off      +15.6     0.0        +12.3      --        0       --              top_signoff_6.rst
Lane 268aee9, sign-off          sign-off      +56.9     0.0        +9.3       --        0       --              top_signoff_6.rst
Top, hold on the extraction     route         -31.0     n/r        -5.2       20        0       --              top_signoff_7.rst
Top, hold on the extraction     final         +21.4     0.0        +19.3      --        0       296,168.2       top_signoff_7.rst
Top 738d073, clock balanced     final         +20.5     0.0        +19.5      --        0       296,537.5       top_signoff_7.rst
Top 738d073, sign-off           sign-off      +15.8     0.0        +19.5      --        0       --              top_signoff_7.rst
Lane, sign-off again            sign-off      +56.9     0.0        +9.3       --        0       --              top_signoff_7.rst
==============================  ============  ========  =========  =========  ========  ======  ==============  ======================

n/r: not recorded; --: not measured at that stage. DRC counts from the
detailed router's markers, except in the sign-off rows of aa5acef,
910cb09, 268aee9 and 738d073, which give the markers that the sign-off DRC check judged. The lane's nine DRC markers are one M4 spacing marker at
the top edge of each SRAM that has another SRAM directly above it. The SRAM
rows now stand four M4 pitches apart, which the next routed run must
confirm. The top's area includes the eight partitions. The stand-in
partition view of the first top trials was a view of the plan's outline
and ports, kept in a trial folder and never committed.

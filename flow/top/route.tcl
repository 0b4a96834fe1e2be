# ---------------------------------------------------------------------------
# route.tcl : top global and detailed routing
# ---------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/clock_arrivals.tcl

read_corner_views
read_db $build_dir/repair.odb
set ::clock_tree_built 1
read_sdc $top_sdc
set_layers
apply_tool_settings
set_dont_use $dont_use_cells

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# M7 over the partitions carries no pins, so its tracks are all counted.
set_global_routing_layer_adjustment M2-M6 0.1
set_global_routing_layer_adjustment M7 0.0
close_lower_channels
global_route -congestion_report_file $build_dir/route_congestion.rpt -allow_congestion -congestion_iterations 100
set crowded 0
if {[file exists $build_dir/route_congestion.rpt]} {
  set report [open $build_dir/route_congestion.rpt]
  set crowded [regexp -all {violation type} [read $report]]
  close $report
}

estimate_parasitics -global_routing
report_corner_slacks $build_dir/route_slack_global.rpt $corners
report_checks -path_delay max -scenes SS -group_path_count 200 -format end -digits 1 > $build_dir/route_setup_global.rpt
report_checks -path_delay min -scenes FF -group_path_count 200 -format end -digits 1 > $build_dir/route_hold_global.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build_dir/route_hold_paths_global.rpt

# Repair on global routes, then route again where cells changed. Slews on
# extracted wires came out above the global route's estimate in the
# partition, hence the wide slew margin.
# Hold is left to the ECO rounds on the extraction. The global routes put
# the top's register clocks about 60 ps later at FF than the extraction of
# the routed top did, and a hold repair here added 8,092 buffers for 481
# ends, through which the extracted layout had a median hold slack of
# 102 ps, many of them on setup paths of the ports.
repair_design -slew_margin 20
repair_timing -setup -setup_margin 10 -skip_gate_cloning {*}$route_repair_options
detailed_placement

# The repaired design is routed again from the start: the incremental
# route left the overflow of thousands of new cells in place.
global_route -congestion_report_file $build_dir/route_congestion_repaired.rpt -allow_congestion \
  -congestion_iterations 100
set crowded_repaired 0
if {[file exists $build_dir/route_congestion_repaired.rpt]} {
  set report [open $build_dir/route_congestion_repaired.rpt]
  set crowded_repaired [regexp -all {violation type} [read $report]]
  close $report
}
estimate_parasitics -global_routing
report_corner_slacks $build_dir/route_slack_repaired.rpt $corners
report_checks -path_delay max -scenes SS -group_path_count 200 -format end -digits 1 > $build_dir/route_setup_repaired.rpt
set summary [open $build_dir/route_overflow.rpt w]
puts $summary "global route overflow gcells $crowded, after repair $crowded_repaired"
close $summary

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
# The search stops after its fourth iteration. Iterations 2 to 5 left
# 40,700 to 41,400 violations, and a time limit stopped it at a point that
# depended on the machine's load, so runs of the same inputs differed (722
# and 652 markers). The final repair of finish_route does the rest.
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 4
finish_route
detailed_route -check_only -output_drc $build_dir/route_drc_check.rpt
set report [open $build_dir/route_markers.rpt w]
puts $report "router markers [count_markers $build_dir/route_drc_check.rpt]"
close $report

# The technology LEF has no antenna rules, so the check must find nothing.
set antennas [check_antennas -report_file $build_dir/route_antenna.rpt]
if {$antennas > 0} {
  error "check_antennas found $antennas violations"
}

write_db $build_dir/route.odb

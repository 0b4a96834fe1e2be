# ---------------------------------------------------------------------------
# route.tcl : global and detailed routing of the lane
# ---------------------------------------------------------------------------
source flow/lane/corners.tcl
source flow/common/clock_arrivals.tcl

read_db $build_dir/repair/repair.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

set report_dir $build_dir/route

# ===========================================================================
# Global route
# ===========================================================================
# A quarter of each layer's capacity is held back for the detailed router,
# as the platform does.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Without -allow_congestion the global router stops on any overflow, so a
# route that reaches the next line has none.
global_route -congestion_report_file $report_dir/congestion.rpt

estimate_parasitics -global_routing
report_corner_slacks $report_dir/slack_global.rpt $corners

# Repair on global routes, then route again where cells changed. Slews
# on extracted wires came out up to 12% above the global route's estimate,
# hence the wide slew margin.
set setup_margin 10
set hold_margin  15
repair_design -slew_margin 20
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slacks $report_dir/slack_repaired.rpt $corners

# ===========================================================================
# Detailed route
# ===========================================================================
detailed_route -output_drc $report_dir/route_drc.rpt -droute_time_limit 2400
finish_route
detailed_route -check_only -output_drc $report_dir/route_drc_check.rpt
set report [open $report_dir/markers.rpt w]
puts $report "router markers [count_markers $report_dir/route_drc_check.rpt]"
close $report

# ===========================================================================
# Antennas
# ===========================================================================
# The platform's technology LEF has no antenna rules, so the check is run
# for the record and must find nothing.
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
if {$antennas > 0} {
  error "check_antennas found $antennas violations"
}

write_db $build_dir/route/route.odb

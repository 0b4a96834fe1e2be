# ---------------------------------------------------------------------------
# groute.tcl : global route, congestion and timing
# ---------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

read_views
read_db $build_dir/place.odb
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

global_route -congestion_report_file $build_dir/groute_congestion.rpt -allow_congestion -congestion_iterations 100 -verbose

# The stage is saved with its overflow, then fails on it.
set crowded 0
if {[file exists $build_dir/groute_congestion.rpt]} {
  set report [open $build_dir/groute_congestion.rpt]
  set crowded [regexp -all {violation type} [read $report]]
  close $report
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage groute "overflow_gcells $crowded"
write_guides $build_dir/groute.guide
write_db $build_dir/groute.odb
write_def $build_dir/groute.def
if {$crowded > 0} {
  error "groute: $crowded gcells over capacity"
}

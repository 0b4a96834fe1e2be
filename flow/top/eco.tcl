# ---------------------------------------------------------------------------
# eco.tcl : reroute of the nets in the top's router markers
# ---------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/clock_arrivals.tcl

read_corner_views
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $top_sdc
set_layers
apply_tool_settings

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Nets in the markers
# ---------------------------------------------------------------------------
# Every signal net that a marker of the last check names loses its wires
# and is routed again, with the nets around it free to move.
set report [open $build_dir/route_drc_check.rpt]
set names {}
foreach line [split [read $report] \n] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      dict set names $name 1
    }
  }
}
close $report

set cleared 0
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: [dict size $names] nets in the markers, $cleared rerouted"

# ---------------------------------------------------------------------------
# Reroute
# ---------------------------------------------------------------------------
set_global_routing_layer_adjustment M2-M6 0.1
set_global_routing_layer_adjustment M7 0.0
close_lower_channels
global_route -start_incremental -allow_congestion
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt -droute_time_limit 1800
finish_route
detailed_route -check_only -output_drc $build_dir/eco_drc_check.rpt

# The reroute is kept only when it leaves fewer markers than the route
# stage. Ripped up over the lower row, where M7 cannot jog, the nets came
# back with thousands of shorts before the last repair.
set before [count_markers $build_dir/route_drc_check.rpt]
set after  [count_markers $build_dir/eco_drc_check.rpt]
set summary [open $build_dir/eco_markers.rpt w]
if {$after < $before} {
  puts $summary "router markers $after (route stage $before), reroute kept"
  write_db $build_dir/eco.odb
} else {
  puts $summary "router markers $before, reroute left $after and is dropped"
  file copy -force $build_dir/route.odb $build_dir/eco.odb
  file copy -force $build_dir/route_drc_check.rpt $build_dir/eco_drc_check.rpt
}
close $summary

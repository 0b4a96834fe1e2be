# ---------------------------------------------------------------------------
# eco.tcl : top timing repair on extracted wires, marker reroute
# ---------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/clock_arrivals.tcl

read_corner_views
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $top_sdc
set_layers
apply_tool_settings

set_dont_use $dont_use_cells
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Timing repair on the extracted layout
# ---------------------------------------------------------------------------
# The route stage repairs on global-route estimates. Its last setup misses
# (u_lane4 results into the output columns, -131.0 ps at SS) are fixed on
# the extracted wires, where a few cells change and their nets are routed
# again below.
proc repair_extracted {name} {
  global platform build_dir corners route_repair_options
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
  write_spef $build_dir/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/$name.spef
  }
  report_corner_slacks $build_dir/${name}_slack.rpt $corners
  repair_design -slew_margin 10
  repair_timing -setup -setup_margin 0 -skip_gate_cloning {*}$route_repair_options
  repair_timing -hold -hold_margin 0
  detailed_placement
  check_placement
  file delete $build_dir/$name.spef
}

proc reroute {name} {
  global build_dir
  set_global_routing_layer_adjustment M2-M6 0.1
  set_global_routing_layer_adjustment M7 0.0
  close_lower_channels
  global_route -start_incremental -allow_congestion
  global_route -end_incremental
  detailed_route -output_drc $build_dir/${name}_drc.rpt -droute_time_limit 1800
  finish_route
  detailed_route -check_only -output_drc $build_dir/${name}_drc_check.rpt
}

repair_extracted eco_first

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
reroute eco_first

# The reroute moves wires of the repaired paths, so the repair runs once
# more on the new extraction, and only its changed nets are routed again.
repair_extracted eco_second
reroute eco

set before [count_markers $build_dir/route_drc_check.rpt]
set after  [count_markers $build_dir/eco_drc_check.rpt]
set summary [open $build_dir/eco_markers.rpt w]
puts $summary "router markers $after (route stage $before)"
close $summary

write_db $build_dir/eco.odb

# ---------------------------------------------------------------------------
# eco.tcl : top timing repair on extracted wires, marker reroute
# ---------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/clock_arrivals.tcl

# Two rounds, each on the extraction of the layout before it: the first on
# the routed top, the second on the first round's reroute.
set round $::env(TOP_ECO_ROUND)
if {$round == 1} {
  set source route
  set name   eco_first
} else {
  set source eco_first
  set name   eco
}

read_corner_views
read_db $build_dir/$source.odb
set ::clock_tree_built 1
read_sdc $top_sdc
set_layers
apply_tool_settings

set_dont_use $dont_use_cells
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Timing repair on the extracted layout
# ---------------------------------------------------------------------------
# The parasitics come from the extraction that sign-off makes of the same
# layout (extract.tcl). The router's own extraction of the routed top gave
# +0.4 ps and 1,026 pins over the slew limit where sign-off saw -18.9 ps and
# 1,917 pins, so a repair on it stopped short.
foreach corner $corners {
  read_spef -corner $corner $build_dir/$source.spef
}
report_corner_slacks $build_dir/${name}_slack_before.rpt $corners

# The reroute after a repair moved the worst end by about 10 ps, so the
# second round repairs setup with a wider margin, and hold without one, to
# keep hold buffers off the setup paths that it has just repaired.
if {$round == 1} {
  set setup_margin 5
  set hold_margin  5
} else {
  set setup_margin 20
  set hold_margin  0
}
repair_design -slew_margin 0
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning {*}$route_repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
report_corner_slacks $build_dir/${name}_slack.rpt $corners

# ---------------------------------------------------------------------------
# Nets in the markers
# ---------------------------------------------------------------------------
# In the first round every signal net that a marker of the route's last
# check names loses its wires and is routed again, with the nets around it
# free to move.
if {$round == 1} {
  set report [open $build_dir/route_drc_check.rpt]
  set names {}
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach {match net_name} [regexp -all -inline {net:(\S+)} $sources] {
        dict set names $net_name 1
      }
    }
  }
  close $report

  set cleared 0
  foreach net_name [dict keys $names] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco: [dict size $names] nets in the markers, $cleared rerouted"
}

# ---------------------------------------------------------------------------
# Reroute
# ---------------------------------------------------------------------------
set_global_routing_layer_adjustment M2-M6 0.1
set_global_routing_layer_adjustment M7 0.0
close_lower_channels
global_route -start_incremental -allow_congestion
global_route -end_incremental
# Bounded by iterations, not time, for the reason given in route.tcl. The
# first round's reroute held at about 9,600 violations from its second
# iteration on.
detailed_route -output_drc $build_dir/${name}_drc.rpt -droute_end_iter 4
finish_route
detailed_route -check_only -output_drc $build_dir/${name}_drc_check.rpt

set before [count_markers $build_dir/route_drc_check.rpt]
set after  [count_markers $build_dir/${name}_drc_check.rpt]
set summary [open $build_dir/${name}_markers.rpt w]
puts $summary "router markers $after (route stage $before)"
close $summary

write_db $build_dir/$name.odb
write_def $build_dir/$name.def

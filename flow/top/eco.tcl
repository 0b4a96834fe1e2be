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

# ---------------------------------------------------------------------------
# Top registers to the partitions' registers
# ---------------------------------------------------------------------------
# The tree was balanced on estimated wires, which put the top's registers
# later against the partitions' than the extraction does: on the layout of
# commit 268aee9 they came out 31 ps ahead of the partitions' registers at
# SS, whose mean the port delays count from in flat timing. In the first
# round the branch that clocks every top register is delayed by buffers in
# front of its first cell, one at a time while the gap exceeds half of the
# last buffer's delay.
if {$round == 1} {
  set lane_latency ""
  set arrival_file [open [file dirname $lane_lib]/finish/arrivals.txt]
  foreach line [split [read $arrival_file] \n] {
    regexp {^clk\s+SS\s+registers\s+\d+\s+mean\s+(-?[0-9.]+)} $line -> lane_latency
  }
  close $arrival_file
  if {$lane_latency eq ""} { error "eco: no mean clk latency of the partition at SS" }

  set top_registers [register_clock_pins clk]
  set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == vpf_lane" *] -filter "name == clk"]
  proc register_gap {} {
    global top_registers lane_pins lane_latency
    set top_mean [mean_of [dict values [clock_arrivals clk SS $top_registers]]]
    set lane_mean [expr {[mean_of [dict values [clock_arrivals clk SS $lane_pins]]] + $lane_latency}]
    return [expr {$lane_mean - $top_mean}]
  }

  # Registers and partitions behind each clock net, from the clk port down
  proc clock_loads {net} {
    global clock_load_counts
    if {[info exists clock_load_counts($net)]} { return $clock_load_counts($net) }
    set registers 0
    set partitions 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set master [[$term getInst] getMaster]
      if {[$master getType] eq "BLOCK"} {
        incr partitions
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      } else {
        foreach output [[$term getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lassign [clock_loads [$output getNet]] below_registers below_partitions
            incr registers $below_registers
            incr partitions $below_partitions
          }
        }
      }
    }
    set clock_load_counts($net) [list $registers $partitions]
    return $clock_load_counts($net)
  }

  # The branch of the top's registers is the first cell that drives
  # registers and no partition.
  set net [[$block findBTerm clk] getNet]
  set trunk ""
  while {$trunk eq ""} {
    set branches {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK" || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"
            && [lindex [clock_loads [$output getNet]] 0] > 0} {
          lappend branches [list $term [$output getNet]]
        }
      }
    }
    if {[llength $branches] != 1} {
      error "eco: the top's registers hang on [llength $branches] clock branches below [$net getName]"
    }
    lassign [lindex $branches 0] term below
    if {[lindex [clock_loads $below] 1] == 0} {
      set trunk $term
    } else {
      set net $below
    }
  }
  set trunk_registers [lindex [clock_loads [$trunk getNet]] 0]
  puts "eco: top register branch [[$trunk getInst] getName], $trunk_registers registers"

  set delay_buffer BUFx4_ASAP7_75t_L
  set trunk_pin [get_pins "[[$trunk getInst] getName]/[[$trunk getMTerm] getName]"]
  set box [$trunk getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
  set gap [register_gap]
  set step 25.0
  set delay_buffers {}
  puts [format "eco: partitions' registers %.1f ps after the top's at SS" $gap]
  while {$gap > $step / 2.0 && [llength $delay_buffers] < 4} {
    lappend delay_buffers [insert_buffer -buffer_cell $delay_buffer -load_pins $trunk_pin -location $location \
      -buffer_name top_clock_delay -net_name top_clock_delay]
    set last $gap
    set gap [register_gap]
    set step [expr {$last - $gap}]
    puts [format "eco: delay buffer %d, gap %.1f ps" [llength $delay_buffers] $gap]
  }
  if {[llength $delay_buffers]} {
    set_dont_touch $delay_buffers
    detailed_placement
  }
}

# The reroute after a repair moved the worst end by about 10 ps, so the
# second round repairs setup with a wider margin. The first round makes
# the hold repair of the layout, on its first extraction. The second keeps
# a smaller hold margin, so that hold buffers stay off the setup paths that
# it has just repaired.
if {$round == 1} {
  set setup_margin 5
  set hold_margin  15
} else {
  set setup_margin 20
  set hold_margin  10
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

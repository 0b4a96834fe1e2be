# ---------------------------------------------------------------------------
# partition_budget_slack.tcl : routed partition against its budget constraints
# ---------------------------------------------------------------------------
set mode    $::env(BUDGET_MODE)
set report  $::env(BUDGET_SLACK_REPORT)
set ::env(LANE_CORNERS) SS
source flow/lane/corners.tcl

set budget_sdc $::env(BUDGET_SLACK_SDC)
foreach path [list $build_dir/finish/vpf_lane.v $build_dir/finish/vpf_lane.spef $budget_sdc] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "partition_budget_slack: input $path is missing or empty"
  }
}
read_verilog $build_dir/finish/vpf_lane.v
link_design vpf_lane
read_spef $build_dir/finish/vpf_lane.spef
set ::clock_tree_built 1
read_sdc $budget_sdc
set_propagated_clock [all_clocks]

# Worst setup slack of the paths from or to each port group
set groups [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  regsub {\[[0-9]+\]$} [get_name $port] {} base
  if {$base in {clk ring_clk}} continue
  dict lappend groups [list $base [get_property $port direction]] $port
}
set out [open $report w]
puts $out [format "%-6s %-18s %-7s %10s" mode group side setup_ps]
foreach key [lsort [dict keys $groups]] {
  lassign $key base direction
  set ports [dict get $groups $key]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $ports -path_delay max -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -to $ports -path_delay max -group_path_count 1 -sort_by_slack]
  }
  set slack [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "--"}]
  puts $out [format "%-6s %-18s %-7s %10s" $mode $base $direction $slack]
}
puts $out [format "%-6s %-18s %-7s %10.1f" $mode all both [worst_slack -max]]
close $out
set wns [worst_slack -max]
puts "partition budget slack $mode: WNS [format %.1f $wns] ps"
if {$wns < 0} {
  exit 1
}

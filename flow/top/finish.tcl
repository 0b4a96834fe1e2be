# ---------------------------------------------------------------------------
# finish.tcl : top fill, net names and final views
# ---------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/clock_arrivals.tcl
source [file dirname [info script]]/../common/stitch_chains.tcl

read_corner_views
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_sdc $top_sdc
set_layers
apply_tool_settings

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build_dir/finish_drc.rpt
set report [open $build_dir/finish_markers.rpt w]
puts $report "router markers [count_markers $build_dir/finish_drc.rpt]"
close $report

# ---------------------------------------------------------------------------
# Scan chains as routed
# ---------------------------------------------------------------------------
set summary [open $build_dir/finish_chains.txt w]
puts $summary [format "%-22s %-22s %7s %6s" start end length parity]
foreach line [lrange [split [string trim [read [open $build_dir/stitch_chains.txt]]] \n] 1 end] {
  lassign $line index in_name out_name
  lassign [trace_chain $block $in_name $out_name] length inversions
  puts $summary [format "%-22s %-22s %7d %6d" $in_name $out_name $length [expr {$inversions % 2}]]
}
close $summary

# ---------------------------------------------------------------------------
# Net names
# ---------------------------------------------------------------------------
# A net named like an instance makes the netlist unreadable to Verilog
# readers (the lane_id ties and their nets share a name), so such a net
# takes a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "finish: $renamed nets renamed"

# A port buffer left the port's name on the net inside it, while a Verilog
# netlist gives the port's net that name, so the netlist and the SPEF
# named two different nets alike. The two nets swap names.
set swapped 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getName] eq [$port getName]} continue
  set named [$block findNet [$port getName]]
  if {$named eq "NULL"} continue
  set outer_name [$net getName]
  $named rename "${outer_name}_swap"
  $net rename [$port getName]
  $named rename $outer_name
  incr swapped
}
puts "finish: $swapped port nets take their port's name"

# ---------------------------------------------------------------------------
# Final database, DEF and netlist
# ---------------------------------------------------------------------------
write_db      $build_dir/finish.odb
write_def     $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# ---------------------------------------------------------------------------
# finish.tcl : fill, final views and extraction of the routed lane
# ---------------------------------------------------------------------------
source flow/lane/corners.tcl
source flow/common/stitch_chains.tcl
source flow/common/clock_arrivals.tcl

read_db $build_dir/route/route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set report_dir $build_dir/finish

# ===========================================================================
# Fill
# ===========================================================================
# Plain fillers only: decap cells added after routing can break spacing to
# the wires. Each threshold flavor has its own fillers, for its implant.
# Taps stay where the grid step put them.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose -report_file_name $report_dir/check_placement.rpt
detailed_route -check_only -output_drc $report_dir/route_drc.rpt
set report [open $report_dir/markers.rpt w]
puts $report "router markers [count_markers $report_dir/route_drc.rpt]"
close $report

# ===========================================================================
# Scan chains as routed
# ===========================================================================
set chains {
  {scan_in[0] scan_out[0] clk}
  {scan_in[1] scan_out[1] clk}
  {scan_in[2] scan_out[2] clk}
  {scan_in[3] scan_out[3] clk}
  {scan_in[4] scan_out[4] ring_clk}
}
set summary [open $report_dir/chains.txt w]
puts $summary [format "%-6s %-12s %-12s %-9s %7s %6s" chain scan_in scan_out clock length parity]
set index 0
foreach chain $chains {
  lassign $chain in_name out_name clock
  lassign [trace_chain $block $in_name $out_name] length inversions names
  puts $summary [format "%-6d %-12s %-12s %-9s %7d %6d" $index $in_name $out_name $clock $length [expr {$inversions % 2}]]
  set order [open $report_dir/chain_$index.txt w]
  puts $order [join $names \n]
  close $order
  incr index
}
close $summary

# ===========================================================================
# Final database, DEF and netlist
# ===========================================================================
# The DEF is written ahead of extraction, which drops the router's patches.
write_db      $build_dir/finish/finish.odb
write_def     $build_dir/finish/vpf_lane.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/finish/vpf_lane.v

# ===========================================================================
# Extraction and timing
# ===========================================================================
# The kit has one set of extraction rules, so both corners read one SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/finish/vpf_lane.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/finish/vpf_lane.spef
}

report_corner_slacks $report_dir/slack.rpt $corners
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $report_dir/hold_paths.rpt
report_tns -digits 1                  > $report_dir/tns.rpt
report_design_area                    > $report_dir/area.rpt
report_cell_usage                     > $report_dir/cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

set sram_pins [get_pins -of_objects [get_cells -hier -filter "ref_name == $sram_master"] -filter "name == clk"]
file delete $report_dir/arrivals.txt
report_clock_arrivals $report_dir/arrivals.txt clk $corners {clk ring_clk scan_en} \
  [lmap pin $sram_pins { get_full_name $pin }]
report_clock_arrivals $report_dir/arrivals.txt ring_clk $corners {clk ring_clk scan_en} {}

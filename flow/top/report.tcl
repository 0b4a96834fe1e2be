# ---------------------------------------------------------------------------
# report.tcl : timing and limits of the finished top
# ---------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/clock_arrivals.tcl

read_corner_views
read_db $build_dir/finish.odb
set ::clock_tree_built 1
read_sdc $top_sdc
set_layers

# The parasitics are those of extract.tcl on the final DEF, as sign-off
# extracts them.
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
report_corner_slacks $build_dir/finish_slack.rpt $corners
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $build_dir/finish_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $build_dir/finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/finish_electrical.rpt

set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == vpf_lane" *] -filter "name == clk"]
file delete $build_dir/finish_arrivals.txt
report_clock_arrivals $build_dir/finish_arrivals.txt clk $corners {clk ring_clk scan_en} \
  [lmap pin $lane_pins { get_full_name $pin }]
report_clock_arrivals $build_dir/finish_arrivals.txt ring_clk $corners {clk ring_clk scan_en} {}
report_stage finish

# ---------------------------------------------------------------------------
# place.tcl : timing-driven global placement of the lane
# ---------------------------------------------------------------------------
source flow/lane/load.tcl

read_db $build_dir/pdn/pdn.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl

# Fractional drives stay barred as in synthesis; repair may take any
# threshold flavor, SLVT included.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# ===========================================================================
# Placement
# ===========================================================================
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose -report_file_name $build_dir/place/check_placement.rpt

# ===========================================================================
# Reports
# ===========================================================================
estimate_parasitics -placement
set report_dir $build_dir/place
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.rpt
report_wns -digits 1                > $report_dir/wns.rpt
report_tns -digits 1                > $report_dir/tns.rpt
report_worst_slack -max -digits 1   > $report_dir/setup_worst.rpt
report_worst_slack -min -digits 1   > $report_dir/hold_wns.rpt
report_design_area                  > $report_dir/area.rpt
report_cell_usage                   > $report_dir/cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

write_db      $build_dir/place/place.odb
write_def     $build_dir/place/vpf_lane.def
write_verilog $build_dir/place/vpf_lane.v

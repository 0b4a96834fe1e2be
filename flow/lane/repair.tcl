# ---------------------------------------------------------------------------
# repair.tcl : setup and hold repair of the lane after the tree
# ---------------------------------------------------------------------------
source flow/lane/corners.tcl
source flow/common/clock_arrivals.tcl

read_db $build_dir/cts/cts.odb

# Port budgets count from the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

set report_dir $build_dir/repair

# ===========================================================================
# Repair
# ===========================================================================
# Setup is repaired at SS and hold at both corners. The hold margin covers
# the few picoseconds that flat timing across the top reads worse than the
# partition alone. The scan flop's hold check at SI does not depend on the
# enable, so the chains' shift paths are repaired here too.
set setup_margin 20
set hold_margin  15

estimate_parasitics -placement
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose -report_file_name $report_dir/check_placement.rpt

# ===========================================================================
# Reports
# ===========================================================================
estimate_parasitics -placement
report_corner_slacks $report_dir/slack.rpt $corners
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $report_dir/hold_paths.rpt
report_tns -digits 1                    > $report_dir/tns.rpt
report_design_area                      > $report_dir/area.rpt
report_cell_usage                       > $report_dir/cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

write_db $build_dir/repair/repair.odb

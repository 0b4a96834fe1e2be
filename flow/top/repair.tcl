# ---------------------------------------------------------------------------
# repair.tcl : top setup and hold repair after the tree
# ---------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/clock_arrivals.tcl

read_corner_views
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $top_sdc
set_layers
set_wire_rc -clock -layer M6
set_dont_use $dont_use_cells

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Setup is repaired at SS and hold at both corners. Hold keeps a margin for
# the difference between the partitions' timing views and flat timing.
set setup_margin 20
set hold_margin  10

estimate_parasitics -placement
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_corner_slacks $build_dir/repair_slack.rpt $corners
report_stage repair
write_db $build_dir/repair.odb

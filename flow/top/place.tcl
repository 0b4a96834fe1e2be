# ---------------------------------------------------------------------------
# place.tcl : global placement of the band logic and repair
# ---------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

read_views
read_db $build_dir/floorplan.odb
read_sdc $top_sdc
set_layers
set_dont_use $dont_use_cells

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
check_setup -verbose > $build_dir/place_check_setup.rpt

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density 0.3

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_stage place
write_db $build_dir/place.odb
write_def $build_dir/place.def

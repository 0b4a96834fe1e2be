# ---------------------------------------------------------------------------
# abstract.tcl : LEF abstract of the placed lane for the top
# ---------------------------------------------------------------------------
source flow/lane/load.tcl

read_db $build_dir/place/place.odb

write_abstract_lef -bloat_occupied_layers $build_dir/abstract/vpf_lane.lef

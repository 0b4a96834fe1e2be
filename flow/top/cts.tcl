# ---------------------------------------------------------------------------
# cts.tcl : top clock trees
# ---------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/clock_arrivals.tcl

read_corner_views
read_db $build_dir/stitch.odb
read_sdc $top_sdc
set_layers
apply_tool_settings
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Clock wires
# ---------------------------------------------------------------------------
# Tree wires run on M4 to M7, well below the platform's clock estimate. M6
# stands for both the band's tree and the M7 branches to the partitions.
set_wire_rc -clock -layer M6

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------
# The eight partition clock gates stand beside the root. Each partition pin
# is a sink that carries its own tree's insertion delay from its timing
# view, so the top's registers are balanced to the partitions' registers,
# not to their clock pins. The skew bound keeps the port registers of the
# west and east ends within the port budget's allowance.
set root_buffer  BUFx16f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 30

detailed_placement
check_placement -verbose

# The tree was built on estimated wires, which put the partitions' clock
# pins about 70 ps late and the top's registers about 150 ps early against
# the global route at the first pass. It is evened out again on the global
# route's wires.
set ::clock_tree_built 1
read_sdc $top_sdc
set_wire_rc -clock -layer M6
set_global_routing_layer_adjustment M2-M6 0.1
set_global_routing_layer_adjustment M7 0.0
close_lower_channels
global_route -allow_congestion -congestion_iterations 30
estimate_parasitics -global_routing
repair_clock_tree -rounds 2
detailed_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $top_sdc
set_wire_rc -clock -layer M6
global_route -allow_congestion -congestion_iterations 30
estimate_parasitics -global_routing

set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == vpf_lane" *] -filter "name == clk"]
file delete $build_dir/cts_arrivals.txt
report_clock_arrivals $build_dir/cts_arrivals.txt clk $corners {clk ring_clk scan_en} \
  [lmap pin $lane_pins { get_full_name $pin }]
report_clock_arrivals $build_dir/cts_arrivals.txt ring_clk $corners {clk ring_clk scan_en} {}
report_clock_skew -digits 1 > $build_dir/cts_skew.rpt
report_corner_slacks $build_dir/cts_slack.rpt $corners

report_stage cts
write_db $build_dir/cts.odb

# ---------------------------------------------------------------------------
# cts.tcl : clock trees of the lane
# ---------------------------------------------------------------------------
source flow/lane/corners.tcl
source flow/common/clock_arrivals.tcl

read_db $build_dir/stitch/stitch.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $build_dir/cts

# ===========================================================================
# Clock wires
# ===========================================================================
# Tree wires are routed on M5 and M6, whose resistance is well below the
# platform's clock estimate, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# ===========================================================================
# SRAM clock pins
# ===========================================================================
# The tree builder gives macros a tree of their own, which clocks them
# well ahead of the flops that feed them. Each SRAM instead gets a buffer
# of its own at its pin, which the tree balances as a gate among the
# registers, so that the SRAM is clocked with them.
set sram_buffer BUFx4_ASAP7_75t_L
set sram_pins [get_pins -of_objects [get_cells -hier -filter "ref_name == $sram_master"] -filter "name == clk"]
set sram_buffers {}
foreach pin $sram_pins {
  set inst [$block findInst [regsub -all {([][])} [get_full_name [get_cells -of_objects $pin]] {\\\1}]]
  set box [[$inst findITerm clk] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  lappend sram_buffers [insert_buffer -buffer_cell $sram_buffer -load_pins $pin -location $location \
    -buffer_name sram_clock -net_name sram_clock]
}
detailed_placement
set_dont_touch $sram_buffers

# ===========================================================================
# Register tree
# ===========================================================================
set root_buffer  BUFx16f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 40

detailed_placement
check_placement -verbose -report_file_name $report_dir/check_placement.rpt

# ===========================================================================
# Reports
# ===========================================================================
# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $sdc_func
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set macro_pins [lmap pin $sram_pins { get_full_name $pin }]
file delete $report_dir/arrivals.txt
report_clock_arrivals $report_dir/arrivals.txt clk $corners {clk ring_clk scan_en} $macro_pins
report_clock_arrivals $report_dir/arrivals.txt ring_clk $corners {clk ring_clk scan_en} {}

report_clock_skew -digits 1            > $report_dir/skew.rpt
report_corner_slacks $report_dir/slack.rpt $corners
report_tns -digits 1                   > $report_dir/tns.rpt
report_design_area                     > $report_dir/area.rpt
report_cell_usage                      > $report_dir/cells.rpt

write_db $build_dir/cts/cts.odb

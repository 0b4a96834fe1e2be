# ---------------------------------------------------------------------------
# scan.tcl : scan flop swap of the lane
# ---------------------------------------------------------------------------
source flow/lane/load.tcl
source flow/common/scan_swap.tcl

read_db $build_dir/floorplan/floorplan.odb
read_sdc $sdc_func

set swapped [scan_swap [ord::get_db_block] scan_en]
puts "scan flops: $swapped"
set report [open $build_dir/scan/scan_flops.txt w]
puts $report "scan_flops $swapped"
close $report

write_db $build_dir/scan/scan.odb

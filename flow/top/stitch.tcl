# ---------------------------------------------------------------------------
# stitch.tcl : top scan chains and scan enable tree
# ---------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/stitch_chains.tcl

read_views
read_db $build_dir/place.odb
read_sdc $top_sdc
set_layers
apply_tool_settings
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
# Chain 4k + j runs through the top's clk flops into chain j of partition k
# and from there through more top flops to its scan output. The flops at
# the tail keep the long wire from an upper partition inside a clock cycle
# in the functional mode, where the scan ports have the stream budgets.
# Chain 32 runs through the top's ring_clk flops into the ring_clk chain of
# partition 0, which the RTL threads on through every partition. The clk
# segments are listed west to east by partition, so that each takes a strip
# of flops in the band below its partition.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vpf_lane"} continue
  regexp {(\d+)$} [$inst getName] -> index
  lappend lanes [list $index [[$inst getBBox] xMin] [$inst getName]]
}
set chains {}
foreach lane [lsort -integer -index 1 [lsort -integer -index 0 $lanes]] {
  lassign $lane index x name
  for {set j 0} {$j < 4} {incr j} {
    set chain [expr {4 * $index + $j}]
    lappend chains [list "scan_in\[$chain\]" "$name/scan_in\[$j\]" clk]
    lappend chains [list "$name/scan_out\[$j\]" "scan_out\[$chain\]" clk]
  }
}
lappend chains [list "scan_in\[32\]" "u_lane0/scan_in\[4\]" ring_clk]
if {[llength $chains] != 65} { error "stitch: [llength $chains] segments, 65 expected" }

set records [stitch_chains $block $chains]

set summary [open $build_dir/stitch_chains.txt w]
puts $summary [format "%-7s %-22s %-22s %-9s %7s %6s" segment start end clock length parity]
foreach record $records {
  lassign $record index in_name out_name clock length inversions
  lassign [trace_chain $block $in_name $out_name] traced traced_inversions
  if {$traced != $length || $traced_inversions != $inversions} {
    error "stitch: $in_name traces $traced flops and $traced_inversions inversions, stitched $length and $inversions"
  }
  puts $summary [format "%-7s %-22s %-22s %-9s %7d %6d" $index $in_name $out_name $clock $length [expr {$inversions % 2}]]
}
close $summary

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------
# The enable reaches every top flop, the partition clock gates and the eight
# partitions' scan_en pins. It is rebuilt by location, as in the partition.
lassign [build_enable_tree $block scan_en BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R 20 12 12.0] \
  loads removed built levels
set tree [open $build_dir/stitch_scan_enable.txt w]
puts $tree "scan_en tree: $loads loads, $removed cells removed, $built buffers in $levels levels"
close $tree

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_stage stitch
write_db $build_dir/stitch.odb
write_def $build_dir/stitch.def

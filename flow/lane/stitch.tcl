# ---------------------------------------------------------------------------
# stitch.tcl : scan chains of the placed lane
# ---------------------------------------------------------------------------
source flow/lane/load.tcl
source flow/common/stitch_chains.tcl

read_db $build_dir/place/place.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

set block [ord::get_db_block]
set report_dir $build_dir/stitch

# ===========================================================================
# Chains
# ===========================================================================
# Four chains share the clk flops and one holds the ring_clk flops, so no
# chain changes clock and none needs a lockup latch.
set chains {
  {scan_in[0] scan_out[0] clk}
  {scan_in[1] scan_out[1] clk}
  {scan_in[2] scan_out[2] clk}
  {scan_in[3] scan_out[3] clk}
  {scan_in[4] scan_out[4] ring_clk}
}
set records [stitch_chains $block $chains]

set summary [open $report_dir/chains.txt w]
puts $summary [format "%-6s %-12s %-12s %-9s %7s %6s  %s" chain scan_in scan_out clock length parity "first / last"]
foreach record $records {
  lassign $record index in_name out_name clock length inversions first last names
  puts $summary [format "%-6d %-12s %-12s %-9s %7d %6d  %s / %s" \
    $index $in_name $out_name $clock $length [expr {$inversions % 2}] $first $last]
  set order [open $report_dir/chain_$index.txt w]
  puts $order [join $names \n]
  close $order
}
close $summary

# The netlist is read back from each scan output, so that a break or a
# wrong count stops the stage.
foreach record $records {
  lassign $record index in_name out_name clock length inversions
  lassign [trace_chain $block $in_name $out_name] traced traced_inversions
  if {$traced != $length || $traced_inversions != $inversions} {
    error "chain $index traces $traced flops and $traced_inversions inversions, stitched $length and $inversions"
  }
}

# ===========================================================================
# Scan enable tree
# ===========================================================================
# The enable reaches every flop and clock gate. Placement leaves it a long
# chain of repair buffers, which the later repair steps do not touch since
# the enable is held by case analysis, so it is rebuilt here by location.
# Leaves are BUFx6f with 20 loads: with BUFx4 and 24, one clock gate's SE
# pin read 0.37 ns at SS, over the 0.32 ns limit.
set enable_tree [build_enable_tree $block scan_en BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R 20 12 12.0]
set tree [open $report_dir/scan_enable.txt w]
lassign $enable_tree loads removed built levels
puts $tree "scan_en tree: $loads loads, $removed cells removed, $built buffers in $levels levels"
close $tree

# ===========================================================================
# Port buffers
# ===========================================================================
# Every port that switches gets a buffer of its own next to its pin. The
# scan enable, held by case analysis, already ends in one root buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

set unbuffered {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach pin [$net getITerms] {
    if {![regexp {^BUF} [[[$pin getInst] getMaster] getName]]} {
      lappend unbuffered [$port getName]
      break
    }
  }
}
set report [open $report_dir/port_buffers.txt w]
puts $report "ports without a buffer: [llength $unbuffered] $unbuffered"
close $report

check_placement -verbose -report_file_name $report_dir/check_placement.rpt
write_db $build_dir/stitch/stitch.odb

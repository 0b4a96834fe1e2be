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
apply_tool_settings
set_wire_rc -clock -layer M6
set_dont_use $dont_use_cells

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Setup is repaired at SS and hold at both corners. Hold keeps a margin for
# the difference between the partitions' timing views and flat timing.
set setup_margin 20
set hold_margin  10

# Ports that touch logic get a buffer of their own beside the pin, which
# the sign-off's electrical check asks of every switching port.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set port_buffers {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[llength [get_clocks -quiet [$port getName]]] > 0} continue
  set logic 0
  foreach term [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$term getInst] getMaster] getName]]} { set logic 1 }
  }
  if {!$logic} continue
  set name [regsub -all {[^A-Za-z0-9]+} [$port getName] _]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
  set inner [odb::dbNet_create $block port_net_$name]
  $port disconnect
  $port connect $inner
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [$port getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers [$buffer getName]
}
if {[llength $port_buffers] > 0} {
  set_dont_touch [get_cells $port_buffers]
}
puts "repair: [llength $port_buffers] ports buffered"

# Each wire between the band and the upper row gets a repeater at both ends
# of its hop over the lower row. The hop nets keep their drivers, and take
# the layers that the tool settings give to nets over the lower row.
source $flow_dir/hops.tcl
set hops [insert_hop_repeaters BUFx12f_ASAP7_75t_R BUFx4f_ASAP7_75t_R]
set_dont_touch [get_nets $hops]
apply_tool_settings
detailed_placement
global_connect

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

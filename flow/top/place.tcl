# ---------------------------------------------------------------------------
# place.tcl : global placement of the band logic and repair
# ---------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

read_views
read_db $build_dir/floorplan.odb
read_sdc $top_sdc
set_layers
apply_tool_settings
set_dont_use $dont_use_cells

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The two reset inputs have no input delay by design: set_max_delay alone
# bounds them. Every other gap stops the flow.
check_setup -verbose > $build_dir/place_check_setup.rpt
set report [open $build_dir/place_check_setup.rpt]
set warning ""
foreach line [split [read $report] \n] {
  if {[regexp {^Warning: (.*)} $line -> warning]} {
    if {![string match "*missing set_input_delay*" $warning]} { error "place: $warning" }
  } elseif {[regexp {^\s+(\S+)} $line -> name] && $name ni {rst_n ring_rst_n}} {
    error "place: $warning ($name)"
  }
}
close $report

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density 0.3
detailed_placement

# Channels that keep rows open to repeaters and clock buffers from here on.
# The band's cells are legal before they open, so none moves into them.
# The repair placed no buffer under a soft blockage, so the blockage goes.
set block [ord::get_db_block]
set array_bottom [lindex [lsort -integer [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getType] eq "BLOCK" ? [[$inst getBBox] yMin] : [continue]}
}]] 0]
set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] < $array_bottom} continue
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= [$box xMin] && [$row_box xMax] <= [$box xMax]
        && [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
      odb::dbBlockage_destroy $blockage
      incr opened
      break
    }
  }
}
puts "place: $opened channels opened to repeaters"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Tie cells stay where placement put them, in the band: repair would
# otherwise move the lane number ties next to the partition pins.
set_dont_touch [get_cells -quiet -filter "ref_name =~ TIE*" *]

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_cell_moves -skip_gate_cloning
detailed_placement
check_placement -verbose

# New buffers join the supply nets; the grid must still reach every pin.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/place_grid_$net.rpt
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_stage place
write_db $build_dir/place.odb
write_def $build_dir/place.def

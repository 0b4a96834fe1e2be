# ---------------------------------------------------------------------------
# floorplan.tcl : top outline, partitions, pins, taps and grid
# ---------------------------------------------------------------------------
source [file dirname [info script]]/settings.tcl

read_views
read_verilog $build_dir/synth.v
link_design vpf_top
read_sdc $top_sdc
source $build_dir/geometry.tcl

# ---------------------------------------------------------------------------
# Outline and rows
# ---------------------------------------------------------------------------
# The rows stop one row short of the south and north edges, so that the
# rails and the straps that end on them stay inside the die.
set row_height 0.27
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 $row_height $die_width [expr {$die_height - $row_height}]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_layers

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vpf_lane"} continue
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
    error "floorplan: no lane number in [$inst getName]"
  }
  dict set lanes $index $inst
}
if {[dict size $lanes] != 8} {
  error "floorplan: [dict size $lanes] partitions found, 8 expected"
}
dict for {index inst} $lanes {
  lassign [dict get $lane_slots $index] x y orient
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------
# Channel boxes are the gaps between the partitions' columns and rows. They
# are hard placement blockages, which keep the logic in the band. The place
# stage opens any that keeps rows to repeaters and clock buffers.
set columns {}
set rows {}
dict for {index inst} $lanes {
  set box [$inst getBBox]
  lappend columns [list [$box xMin] [$box xMax]]
  lappend rows [list [$box yMin] [$box yMax]]
}
set columns [lsort -unique -integer -index 0 $columns]
set rows [lsort -unique -integer -index 0 $rows]
set array_bottom [lindex $rows 0 0]
set array_top [lindex $rows end 1]
set die [$block getDieArea]
set channels {}
foreach row $rows {
  foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    lappend channels [list [lindex $left 1] [lindex $row 0] [lindex $right 0] [lindex $row 1]]
  }
}
foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
  lappend channels [list [$die xMin] [lindex $lower 1] [$die xMax] [lindex $upper 0]]
}
foreach box $channels {
  odb::dbBlockage_create $block {*}$box
}
puts "floorplan: [llength $channels] channels, band below [expr {$array_bottom / 1000.0}] um"

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------
cut_rows -halo_width_x 0.5 -halo_width_y 0.5

# The channels lose their rows and hold routing only. Repeaters in the
# column channels pinned the upper row's wires into them, where the lower
# row's crossbar wires already fill the tracks. Without them the wires leave
# through the row channel and run on M7 over the lower row. Rows in the row
# channel gained no slack and let resized logic drift in.
foreach box $channels {
  set removed 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= [lindex $box 0] && [$row_box xMax] <= [lindex $box 2]
        && [$row_box yMin] < [lindex $box 3] && [$row_box yMax] > [lindex $box 1]} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "floorplan: channel at ([expr {[lindex $box 0] / 1000.0}], [expr {[lindex $box 1] / 1000.0}]) um, $removed rows removed"
}

# Taps double as end caps, so that the short rows beside the partitions are
# tapped at both ends.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.5 -halo_width_y 0.5

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
# The partition clock gates share one region at the band centre, beside the
# clock root, so that their branches start balanced.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
if {[llength $gates] != 8} {
  error "floorplan: [llength $gates] clock gates found, 8 expected"
}
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {$array_bottom / 2}]
set half [ord::microns_to_dbu 6.0]
set region [odb::dbRegion_create $block clock_gates]
odb::dbBox_create $region [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
  [expr {$centre_x + $half}] [expr {$centre_y + $half}]
set group [odb::dbGroup_create $region clock_gates]
foreach gate $gates { $group addInst $gate }

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
source $build_dir/pins.tcl

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
source $flow_dir/pdn.tcl

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build_dir/floorplan_grid_$net.rpt
}

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def

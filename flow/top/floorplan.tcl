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

# The partitions' abstracts leave thin gaps in their M2 to M6 obstructions,
# along the edges above all, which the global router took as channels. The
# top's own obstructions cover each partition on these layers, short of the
# edges where its pins lie.
set tech [[ord::get_db] getTech]
set inset [ord::microns_to_dbu 0.3]
dict for {index inst} $lanes {
  set box [$inst getBBox]
  foreach layer {M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMin] + $inset}] \
      [expr {[$box yMin] + $inset}] [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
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
set repeater_channels {}
set lower_row [lindex $rows 0]
set upper_row [lindex $rows end]
foreach row $rows {
  foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    set box [list [lindex $left 1] [lindex $row 0] [lindex $right 0] [lindex $row 1]]
    lappend channels $box
    if {$row eq $upper_row} { lappend repeater_channels $box }
  }
}
foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
  set box [list [$die xMin] [lindex $lower 1] [$die xMax] [lindex $upper 0]]
  lappend channels $box
  lappend repeater_channels $box
}

# The east margin is the channel of the last column's crossbar edge, and
# the north margin carries the ring between the upper partitions.
lappend channels [list [lindex $columns end 1] [lindex $lower_row 0] [$die xMax] [lindex $lower_row 1]]
set box [list [lindex $columns end 1] [lindex $upper_row 0] [$die xMax] [lindex $upper_row 1]]
lappend channels $box
lappend repeater_channels $box
lappend channels [list [$die xMin] $array_top [$die xMax] [$die yMax]]
# Below each channel mouth the band keeps a funnel without cells, where the
# crossbar wires that come down the channel turn east and west. With cells
# and rails there, the turn overflowed the band's top gcells. The funnel
# reaches further west, under the south-east corner of the lower partition,
# where its result and spill pins and the upper partition's meet the
# crossbar wires; the detailed router's last markers lay there.
set funnel_west  [ord::microns_to_dbu 36.0]
set funnel_east  [ord::microns_to_dbu 14.0]
set funnel_depth [ord::microns_to_dbu 28.0]
set funnels {}
foreach left $columns right [concat [lrange $columns 1 end] [list [list [$die xMax] [$die xMax]]]] {
  lappend funnels [list [expr {[lindex $left 1] - $funnel_west}] [expr {$array_bottom - $funnel_depth}] \
    [expr {min([$die xMax], [lindex $right 0] + $funnel_east)}] $array_bottom]
}
foreach box $funnels {
  odb::dbBlockage_create $block {*}$box
}

# The top of the band below each lower partition keeps no cells. There the
# partition's own stream wires leave its south edge and the upper row's
# wires come down on M7 over the same columns, and both turn along the band.
set strip [ord::microns_to_dbu 10.0]
set strips {}
foreach inst [dict values $lanes] {
  set box [$inst getBBox]
  if {[$box yMin] != $array_bottom} continue
  lappend strips [list [$box xMin] [expr {$array_bottom - $strip}] [$box xMax] $array_bottom]
}
foreach box $strips {
  odb::dbBlockage_create $block {*}$box
}

# The row channel keeps no cells at each column channel's mouth either.
# Repeaters gathered there (294 cells from 474 to 486 um at the third mouth)
# and the crossbar wires that turn into the column channel overflowed the
# row channel's gcells beside the lower partition's corner, where the
# router's last markers lay. As at the band's funnels, the keep-out reaches
# further west, over the lower partition's corner.
set mouth_west [ord::microns_to_dbu 12.0]
set mouth_east [ord::microns_to_dbu 4.0]
set mouths {}
foreach left $columns right [concat [lrange $columns 1 end] [list [list [$die xMax] [$die xMax]]]] {
  lappend mouths [list [expr {[lindex $left 1] - $mouth_west}] [lindex $lower_row 1] \
    [expr {min([$die xMax], [lindex $right 0] + $mouth_east)}] [lindex $upper_row 0]]
}
foreach box $mouths {
  odb::dbBlockage_create $block {*}$box
}

foreach box $channels {
  odb::dbBlockage_create $block {*}$box
}
puts "floorplan: [llength $channels] channels, band below [expr {$array_bottom / 1000.0}] um"

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------
cut_rows -halo_width_x 0.5 -halo_width_y 0.5

# The upper row's column channels, the upper east margin and the row
# channel keep their rows for repeaters and clock buffers. There the upper
# row's crossbar wires are repeated next to their pins and again before
# they run on M7 over the lower row, whose column channels stay plain and
# carry its own crossbar wires. The channels stay blocked through global
# placement, so the band's logic is placed before they open.
foreach box $channels {
  if {$box in $repeater_channels} continue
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

# Band rows that run through a funnel or a strip, and row channel rows at a
# mouth, are split around it.
foreach box [concat $funnels $strips $mouths] {
  lassign $box x0 y0 x1 y1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $y1 || [$row_box yMax] <= $y0} continue
    if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set row_end [$row_box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $origin_x) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $site_width
    }
    set right_x [expr {$origin_x + int(ceil(double($x1 - $origin_x) / $site_width)) * $site_width}]
    set right_sites [expr {($row_end - $right_x) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $origin_y $orient HORIZONTAL $right_sites $site_width
    }
  }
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
# Lane numbers
# ---------------------------------------------------------------------------
# Synthesis ties every partition's lane_id to one pair of tie cells, whose
# two nets then span the die and cross the partitions where no layer is
# free. Each partition gets tie cells of its own, placed in the band.
set tie_masters [dict create \
  TIEHIx1_ASAP7_75t_L [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] \
  TIELOx1_ASAP7_75t_L [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]]
set shared {}
dict for {index inst} $lanes {
  set own {}
  foreach pin [$inst getITerms] {
    if {![string match lane_id* [[$pin getMTerm] getName]]} continue
    set net [$pin getNet]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { error "floorplan: [$inst getName] lane_id has no driver" }
    set master [[[$driver getInst] getMaster] getName]
    if {![dict exists $tie_masters $master]} { error "floorplan: lane_id driven by $master" }
    dict set shared [[$driver getInst] getName] $net
    if {![dict exists $own $master]} {
      set tie [odb::dbInst_create $block [dict get $tie_masters $master] "[$inst getName]_lane_id_$master"]
      set tie_net [odb::dbNet_create $block "[$inst getName]_lane_id_$master"]
      [$tie findITerm [expr {[string match TIEHI* $master] ? "H" : "L"}]] connect $tie_net
      dict set own $master $tie_net
    }
    $pin disconnect
    $pin connect [dict get $own $master]
  }
}
dict for {name net} $shared {
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy $net
  }
}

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

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
# The reset synchronizers keep their asynchronous reset, which no scan flop
# of the kit has, so they stay off the chains.
source $flow_dir/../common/scan_swap.tcl
set swapped [scan_swap $block scan_en {u_clocks.u_core_reset_sync.* u_clocks.u_ring_reset_sync.*}]
puts "floorplan: $swapped scan flops"

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def

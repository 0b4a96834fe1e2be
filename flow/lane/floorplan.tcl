# ---------------------------------------------------------------------------
# floorplan.tcl : outline, SRAM block, keep-outs and pins of the lane
# ---------------------------------------------------------------------------
source flow/lane/load.tcl

read_verilog $build_dir/synth/vpf_lane.v
link_design vpf_lane
read_sdc $sdc_func

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ===========================================================================
# Outline
# ===========================================================================
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform_dir/openRoad/make_tracks.tcl

# ===========================================================================
# SRAM block
# ===========================================================================
# SRAM k holds quarter k mod 4 of region k / 4. Each region is one column
# and each quarter one row, so a region's 4:1 read select and the 3:1
# region select of one quarter stay local. The west column is mirrored so
# that its pins face the second column's across the pin channel, and the
# east column is mirrored so that its pins face the logic.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    regexp {\[(\d+)} [$inst getName] -> index
    lappend srams [list $index [$inst getName]]
  }
}
if {[llength $srams] != $sram_columns * $sram_rows} {
  error "found [llength $srams] $sram_master instances, expected [expr {$sram_columns * $sram_rows}]"
}
set srams [lsort -integer -index 0 $srams]

set sram_master_obj [[ord::get_db] findMaster $sram_master]
set sram_width  [expr {[$sram_master_obj getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_obj getHeight] / double($dbu)}]

# The block's base sits on the M4 pitch so that the SRAM pins land on tracks.
# Rows stand four M4 pitches apart: abutted, the supply bars at the top of
# one SRAM touch those at the bottom of the next, and the pins near the top
# edge can only be reached too near the blockage above.
set m4_pitch 0.048
set row_step [expr {$sram_height + $sram_row_gap}]
set block_height [expr {$sram_rows * $sram_height + ($sram_rows - 1) * $sram_row_gap}]
set block_base [expr {floor(($core_height - $block_height) / $m4_pitch) * $m4_pitch}]
set column_x [list 0.0 \
  [expr {$sram_width + $sram_pin_channel}] \
  [expr {2 * $sram_width + $sram_pin_channel}]]
set column_orient {MY R0 MY}

foreach entry $srams {
  lassign $entry index name
  set column [expr {$index / $sram_rows}]
  set row    [expr {$index % $sram_rows}]
  set x [lindex $column_x $column]
  set y [expr {$block_base + $row * $row_step}]
  place_macro -macro_name $name -location [list $x $y] \
    -orientation [lindex $column_orient $column] -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# ===========================================================================
# Keep-outs
# ===========================================================================
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# The pin channel keeps its rows: the cells that drive the SRAM inputs of
# the two west columns are placed there, next to their pins.

# ===========================================================================
# Pins
# ===========================================================================
# Ports are taken in groups by pattern; each bus stays together in bit
# order. The south edge runs west to east from the brick and fill inputs,
# through clocks, resets and scan, to the spill and result outputs. The
# east edge runs south to north from the crossbar, nearest the hub, to
# the slab flags and lane_id. The ring ports stand at the north end of the
# east edge, so that each ring hop at the top runs through the row channel
# or the north margin rather than through the crossbar channel mouths.
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend group [list $bit $name]
    }
    if {![llength $group]} { error "pin group $pattern matches no port" }
    foreach entry [lsort -integer -index 0 $group] { lappend names [lindex $entry 1] }
  }
  return $names
}

set south_ports [ports_in_order {
  bin_valid bin_info[*] bin_data[*] bin_free
  hdma_valid hdma_write hdma_addr[*] hfill_data[*]
  rst_n clk ring_rst_n ring_clk scan_en scan_in[*] scan_out[*] take_done lane_busy
  hspill_valid hspill_data[*]
  res_req res_avail res_valid res_data[*]
}]
set east_ports [ports_in_order {
  xslot[*] xreq_valid xreq_data[*] xrsp_valid xrsp_data[*]
  breq_valid breq_data[*] brsp_valid brsp_data[*]
  slab_hist[*] slab_reads[*] slab_rd_done slab_wr_done lane_id[*]
}]
set ring_ports [ports_in_order {
  ring_din_valid ring_din[*] ring_dout_valid ring_dout[*]
}]
set placed [llength [concat $south_ports $east_ports $ring_ports]]
if {$placed != [llength [all_inputs]] + [llength [all_outputs]]} {
  error "pin groups hold $placed ports of [expr {[llength [all_inputs]] + [llength [all_outputs]]}]"
}

# South pins stand on M5 tracks clear of the M5 supply straps, spread
# evenly so that most neighbours are pin_pitch_south apart and none closer
# than two tracks. The top's router takes each upper partition's stream
# wires up to M7 at this edge, and vias on neighbouring M7 tracks break
# the V6 cut spacing, so the pins must not stand on every second track.
set m5_pitch  0.048
set m5_offset 0.012
set strap_keepout 0.072
set strap_span [expr {2 * $strap_m5_width + $strap_m5_space}]
set tracks {}
set x [expr {$m5_offset + ceil(($pin_corner_gap - $m5_offset) / $m5_pitch) * $m5_pitch}]
while {$x < $core_width - $pin_corner_gap} {
  set phase [expr {fmod($x - $strap_m5_offset + $strap_keepout, $strap_m5_pitch)}]
  if {$phase < 0} { set phase [expr {$phase + $strap_m5_pitch}] }
  if {$phase > $strap_span + 2 * $strap_keepout} {
    lappend tracks $x
  }
  set x [expr {$x + $m5_pitch}]
}
set count [llength $south_ports]
set step [expr {double([llength $tracks] - 1) / ($count - 1)}]
if {$step < 2.0} {
  error "south edge has [llength $tracks] free M5 tracks for $count ports"
}
set wide 0
set previous ""
set index 0
foreach name $south_ports {
  set x [lindex $tracks [expr {int(round($index * $step))}]]
  if {$previous ne "" && $x - $previous < $pin_pitch_south - 1e-6} { incr wide -1 }
  place_pin -pin_name $name -layer $pin_layer_south \
    -location [list $x 0] -force_to_die_boundary
  set previous $x
  incr index
}
puts "floorplan: $count south pins on [llength $tracks] free tracks, [expr {-$wide}] closer than $pin_pitch_south um"

set m4_offset 0.012
set y [expr {$m4_offset + ceil(($pin_corner_gap - $m4_offset) / $m4_pitch) * $m4_pitch}]
foreach name $east_ports {
  place_pin -pin_name $name -layer $pin_layer_east \
    -location [list $core_width $y] -force_to_die_boundary
  set y [expr {$y + $pin_pitch_east}]
}
set crossbar_top $y

set y [expr {$m4_offset + floor(($core_height - $pin_corner_gap - $m4_offset) / $m4_pitch) * $m4_pitch
  - ([llength $ring_ports] - 1) * $pin_pitch_east}]
if {$y < $crossbar_top} {
  error "ring pins run into the crossbar pins"
}
foreach name $ring_ports {
  place_pin -pin_name $name -layer $pin_layer_east \
    -location [list $core_width $y] -force_to_die_boundary
  set y [expr {$y + $pin_pitch_east}]
}

# ===========================================================================
# Checks
# ===========================================================================
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every endpoint must be timed and every port must have its budget.
check_setup -verbose > $build_dir/floorplan/check_setup.rpt
if {[file size $build_dir/floorplan/check_setup.rpt] > 0} {
  error "check_setup found gaps in the constraints, see check_setup.rpt"
}

write_db $build_dir/floorplan/floorplan.odb

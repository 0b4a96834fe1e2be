# ---------------------------------------------------------------------------
# settings.tcl : top flow settings and design read
# ---------------------------------------------------------------------------

set platform     $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform/lib/NLDM
set build_dir    $::env(TOP_BUILD)
set lane_lef     $::env(LANE_LEF)
set lane_lib     $::env(LANE_LIB)
set top_sdc      $::env(TOP_SDC)
set flow_dir     [file dirname [info script]]

# ---------------------------------------------------------------------------
# Libraries, SS corner, RVT and LVT
# ---------------------------------------------------------------------------
proc read_views {} {
  global platform lib_dir lane_lef lane_lib
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $lane_lef
  foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  read_liberty $lane_lib
}

# ---------------------------------------------------------------------------
# Libraries, slow and fast corners
# ---------------------------------------------------------------------------
# Each corner reads the partition's timing view of that corner, written from
# the routed partition in a session of its own.
set corners {SS FF}

proc read_corner_views {} {
  global platform lib_dir lane_lef lane_lib corners
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $lane_lef
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {RVT LVT} {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $corner \
          [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
      }
    }
    read_liberty -corner $corner [regsub {_SS\.lib$} $lane_lib "_$corner.lib"]
  }
}

# ---------------------------------------------------------------------------
# Layers and wires
# ---------------------------------------------------------------------------
proc set_layers {} {
  global platform
  source $platform/setRC.tcl
  # The kit gives M8 and M9 no resistance, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal M2-M7 -clock M4-M7
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# ---------------------------------------------------------------------------
# Timing report at SS
# ---------------------------------------------------------------------------
proc report_stage {stage {extra ""}} {
  global build_dir
  set prefix $build_dir/$stage
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > ${prefix}_setup.rpt
  report_checks -path_delay max -group_path_count 200 -format end -digits 1 > ${prefix}_ends.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > ${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.rpt
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  set area [rsz::design_area]
  set summary [open ${prefix}_summary.rpt w]
  puts $summary [format "stage %s wns_ps %.1f tns_ps %.1f hold_ps %.1f cell_area_um2 %.1f cells %d %s" \
    $stage $wns $tns $hold [expr {$area * 1e12}] [llength [get_cells *]] $extra]
  close $summary
  puts [format "%s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" $stage $wns $tns $hold]
}

# ---------------------------------------------------------------------------
# Nets over the lower row
# ---------------------------------------------------------------------------
# Nets with pins both above and below the lower row of partitions: the
# upper row's wires between the row channel and the band.
proc lower_row_crossings {} {
  set block [ord::get_db_block]
  set bottoms {}
  set tops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lappend bottoms [[$inst getBBox] yMin]
    lappend tops [[$inst getBBox] yMax]
  }
  if {[llength $tops] == 0} { return {} }
  set lower_bottom [lindex [lsort -integer $bottoms] 0]
  set lower_top [lindex [lsort -integer $tops] 0]
  set crossings {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set above 0
    set below 0
    foreach term [$net getITerms] {
      set box [$term getBBox]
      if {[$box yMin] >= $lower_top} { set above 1 }
      if {[$box yMax] <= $lower_bottom} { set below 1 }
    }
    if {$above && $below} { lappend crossings [$net getName] }
  }
  return $crossings
}

# Tool settings that the layout stages share, where the make include gives
# a file of them. It may add options to the route stage's setup repair.
set route_repair_options {}

proc apply_tool_settings {} {
  global route_repair_options
  if {[info exists ::env(TOP_TOOL_SETTINGS)] && $::env(TOP_TOOL_SETTINGS) ne ""} {
    source $::env(TOP_TOOL_SETTINGS)
  }
}

# ---------------------------------------------------------------------------
# Lower channels above the crossbar pins
# ---------------------------------------------------------------------------
# Above the lower row's crossbar pins a lower column channel carries the
# upper row's crossbar wires, on their way down to the band. The global
# router sent them, and wires that drop straight over a partition, down
# there on M3 at 36 ohm a micrometre. M2 to M4 are closed to it there, up
# to the ring pins and 1 um into the partitions beside, so that they take
# M5 and M7.
proc close_lower_channels {} {
  set block [ord::get_db_block]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend lanes $inst }
  }
  set lower_bottom [lindex [lsort -integer [lmap inst $lanes {[$inst getBBox] yMin}]] 0]
  set lower {}
  foreach inst $lanes {
    if {[[$inst getBBox] yMin] == $lower_bottom} { lappend lower $inst }
  }
  set master [[lindex $lower 0] getMaster]
  set pins_top 0
  set ring_bottom [$master getHeight]
  foreach term [$master getMTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    foreach pin [$term getMPins] {
      foreach shape [$pin getGeometry] {
        if {[$shape xMax] != [$master getWidth]} continue
        if {[$shape yMax] < [$master getHeight] / 2} {
          set pins_top [expr {max($pins_top, [$shape yMax])}]
        } else {
          set ring_bottom [expr {min($ring_bottom, [$shape yMin])}]
        }
      }
    }
  }
  set margin [ord::microns_to_dbu 2.0]
  set y0 [ord::dbu_to_microns [expr {$lower_bottom + $pins_top + $margin}]]
  set y1 [ord::dbu_to_microns [expr {$lower_bottom + $ring_bottom - $margin}]]
  set edges [lsort -integer [lmap inst $lower {[$inst getBBox] xMax}]]
  set starts [lsort -integer [lmap inst $lower {[$inst getBBox] xMin}]]
  lappend starts [[$block getDieArea] xMax]
  set closed 0
  set edge [ord::microns_to_dbu 1.0]
  foreach east $edges west [lrange $starts 1 end] {
    set box [list [ord::dbu_to_microns [expr {$east - $edge}]] $y0 \
      [ord::dbu_to_microns [expr {min($west + $edge, [[$block getDieArea] xMax])}]] $y1]
    foreach layer {M2 M3 M4} {
      set_global_routing_region_adjustment $box -layer $layer -adjustment 1.0
    }
    incr closed
  }
  puts "lower channels: M2 to M4 closed in $closed channels from $y0 to $y1 um"
}

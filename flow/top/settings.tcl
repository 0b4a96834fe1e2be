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

# ---------------------------------------------------------------------------
# top_power.tcl : power of the top's own cells at TT
# ---------------------------------------------------------------------------
set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set report_dir   $::env(POWER_REPORTS)

# ===========================================================================
# Technology and typical libraries
# ===========================================================================
# The partitions are read as their abstract and typical timing view, so
# their power stays in the macro group, apart from the top's own cells.
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef -library $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $::env(POWER_LANE_LEF)

foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
  }
}
read_liberty $::env(POWER_LANE_LIB)

# ===========================================================================
# Top level and its parasitics
# ===========================================================================
# A routed top brings its SPEF. A top that is only placed is read from its
# DEF, and its wires are estimated from the placement.
if {$::env(POWER_SPEF) ne ""} {
  read_verilog $::env(POWER_NETLIST)
  link_design vpf_top
  read_sdc $::env(POWER_SDC)
  read_spef $::env(POWER_SPEF)
} else {
  read_def $::env(POWER_DEF)
  read_sdc $::env(POWER_SDC)
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# ===========================================================================
# Activity and power
# ===========================================================================
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

report_activity_annotation > $report_dir/annotation.rpt
report_power -digits 6 > $report_dir/power.rpt

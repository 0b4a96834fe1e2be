# ---------------------------------------------------------------------------
# lane_power.tcl : lane power at TT from simulated activity
# ---------------------------------------------------------------------------
set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set report_dir   $::env(POWER_REPORTS)

# ===========================================================================
# Technology and typical libraries
# ===========================================================================
# RVT first, as in the layout flow. The SRAM's one view is typical.
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef -library $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $lef_dir/fakeram_256x64.lef

foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# ===========================================================================
# Routed lane
# ===========================================================================
read_verilog $::env(POWER_NETLIST)
link_design vpf_lane
read_sdc $::env(POWER_SDC)

if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}

# ===========================================================================
# Activity and power
# ===========================================================================
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

report_activity_annotation > $report_dir/annotation.rpt
report_power -digits 6 > $report_dir/power.rpt

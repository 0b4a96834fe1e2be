# ---------------------------------------------------------------------------
# synth_top.tcl : gatesyn synthesis of vpf_top, partitions as macros
# ---------------------------------------------------------------------------
# gatesyn tools/synth_top.tcl OUT_DIR LANE_LIB LANE_LEF SDC RTL_FILES..

lassign $argv out_dir lane_lib lane_lef sdc
set rtl_files [lrange $argv 4 end]
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM

# ---------------------------------------------------------------------------
# Libraries, SS corner, RVT and LVT
# ---------------------------------------------------------------------------
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# The partition is read last so that the kit's units (ps, fF) hold.
read_liberty $lane_lib

# Smallest drives, scan flops and clock gates are left to later steps. DFFHQx4
# has no scan twin, so the scan swap could not replace it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lane_lef

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
set_thread_count 4
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top vpf_top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# ---------------------------------------------------------------------------
# Build and write
# ---------------------------------------------------------------------------
synthesize
report_results                > $out_dir/synth_results.rpt
report_cell_usage             > $out_dir/synth_cells.rpt
report_checks -path_count 20  > $out_dir/synth_paths.rpt
write_netlist $out_dir/synth.v

# ---------------------------------------------------------------------------
# synth.tcl : gatesyn script for the lane partition
# ---------------------------------------------------------------------------
# Words: output folder, functional SDC, thread count, then the RTL files.
lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef

# ===========================================================================
# Libraries
# ===========================================================================
# RVT comes first because it sets the time unit (ps) and the flops; the SRAM
# view, in ns, must come last.
foreach vt {RVT LVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/fakeram_256x64.lef

# Fractional drives and scan flops are the kit's own bars. DFFHQx4 and the
# asynchronous flops have no scan twin, and the scan swap after the
# floorplan only knows DFFHQN.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}

# ===========================================================================
# Settings
# ===========================================================================
set_thread_count $threads

# Registers keep the RTL's names and polarity so that the equivalence
# check and sign-off's register comparison can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top vpf_lane {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ===========================================================================
# Build
# ===========================================================================
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

# ===========================================================================
# Results
# ===========================================================================
report_results                 > $out_dir/synth_results.txt
report_cell_usage -flat        > $out_dir/synth_cells.txt
report_checks -path_count 20   > $out_dir/synth_paths.txt
report_memories                > $out_dir/synth_memories.txt
write_register_record -flat      $out_dir/synth_registers.txt
write_netlist -flat              $out_dir/vpf_lane.v

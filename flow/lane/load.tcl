# ---------------------------------------------------------------------------
# load.tcl : views and libraries read by every lane stage
# ---------------------------------------------------------------------------
source flow/lane/config.tcl

set build_dir $::env(LANE_BUILD)
set sdc_func  constraints/vpf_lane_func.sdc

# Every stage times at SS; a timing view may name another corner.
set corner SS
if {[info exists ::env(LANE_CORNER)]} { set corner $::env(LANE_CORNER) }

read_lef -tech $tech_lef
foreach lef $cell_lefs {
  read_lef -library $lef
}

foreach vt $vt_flavors {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    # The FF corner ships a second, later SIMPLE library; the first date is
    # the one that the other groups were made with.
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $lib_dir/$sram_master.lib

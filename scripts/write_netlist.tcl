# ---------------------------------------------------------------------------
# write_netlist.tcl : netlist and DEF of a top database
# ---------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

# ===========================================================================
# Views
# ===========================================================================
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
  }
}
read_liberty $::env(NETLIST_LANE_LIB)

# ===========================================================================
# Database and its netlist
# ===========================================================================
read_db $::env(NETLIST_DB)
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $::env(NETLIST_OUT).v
write_def $::env(NETLIST_OUT).def

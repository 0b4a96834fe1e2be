# ---------------------------------------------------------------------------
# pdn.tcl : top power grid, M1 to M9
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# Rails reach the M7 straps through stacked vias, so that the band keeps M4
# and M6 free for the east-west buses. M7 straps run over the partitions too.
# Each supply has an M7 strap every 10.8 um: at 21.6 um the rail ends
# beside the funnels lay 20 um from their only strap and dropped 9.55%.
# The straps are half as wide as before, so M7 keeps the same share.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7

# The pattern leaves the east end of every row 10.8 um from its last ground
# strap, against 5.4 um elsewhere, and the port drivers at the band's east
# end dropped 2.02% on VSS there. One more ground strap runs along the east
# edge.
set east_strap [expr {[ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMax]] - 0.6}]
add_pdn_stripe -grid top -layer M7 -width 0.288 -pitch 10.8 -nets VSS -number_of_straps 1 \
  -offset $east_strap
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
# Default cut arrays break the V8 spacing rule.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Partition grid
# ---------------------------------------------------------------------------
# The partitions bring their supply on M6. The top lands its M7 straps on
# them, with cuts 78 nm apart to keep the V6 spacing rule.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells vpf_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# ---------------------------------------------------------------------------
# pdn.tcl : taps and power grid of the lane
# ---------------------------------------------------------------------------
source flow/lane/load.tcl

read_db $build_dir/scan/scan.odb
read_sdc $sdc_func

# ===========================================================================
# Taps
# ===========================================================================
tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# ===========================================================================
# Supply nets
# ===========================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Core grid
# ===========================================================================
# M1 and M2 rails follow the rows. M5 straps feed the rails and keep the
# south edge free for two pin slots in three tracks between them. M6
# straps are the partition's supply pins, where the top lands its M7.
define_pdn_grid -name lane_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid lane_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid lane_grid -layer M5 -width $strap_m5_width \
  -spacing $strap_m5_space -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid lane_grid -layer M6 -width $strap_m6_width \
  -spacing $strap_m6_space -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_connect -grid lane_grid -layers {M1 M2}
add_pdn_connect -grid lane_grid -layers {M2 M5}
add_pdn_connect -grid lane_grid -layers {M5 M6}

# ===========================================================================
# SRAM grid
# ===========================================================================
# The SRAM supply pins are M4 bars across the macro. M5 straps over each
# macro join them to the core grid's M6 straps, which run over the block.
define_pdn_grid -macro -name sram_grid -cells $sram_master -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer M5 -width $strap_m5_width \
  -spacing $strap_m5_space -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}

pdngen

# The grid's M6 straps are the supply pins, since the top joins the grid
# from M7 alone. pdngen also makes pins of every rail and strap that ends
# at the die edge, so those are replaced.
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m6} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m6 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}

# ===========================================================================
# Checks
# ===========================================================================
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/pdn/grid_$net.rpt
}

write_db $build_dir/pdn/pdn.odb

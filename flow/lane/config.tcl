# ---------------------------------------------------------------------------
# config.tcl : layout settings of the lane partition
# ---------------------------------------------------------------------------

# ===========================================================================
# Libraries
# ===========================================================================
set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set tech_lef   $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs  [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/fakeram_256x64.lef]

# RVT first: it sets the time unit and the cells that repair prefers.
set vt_flavors {RVT LVT SLVT}
set sram_master fakeram_256x64

# ===========================================================================
# Floorplan
# ===========================================================================
set site_name   asap7sc7p5t
set site_width  0.054
set row_height  0.270

# Die and core coincide; the outline is counted in sites and rows. The
# aspect of 1.5 gives the south edge room for its pins at three M5 tracks.
set core_sites  2845
set core_rows   854

# SRAM block: three region columns of four quarter-word SRAMs, flush with
# the north and west edges.
set sram_columns       3
set sram_rows          4
set sram_pin_channel   10.0
set sram_row_gap       0.192
set sram_halo          1.0

# ===========================================================================
# Pins
# ===========================================================================
set pin_layer_south M5
set pin_layer_east  M4
set pin_pitch_south 0.144
set pin_pitch_east  0.192
set pin_corner_gap  2.0

# ===========================================================================
# Routing
# ===========================================================================
set signal_layers M2-M6
set clock_layers  M2-M6

# ===========================================================================
# Power grid
# ===========================================================================
set rail_width     0.018
set strap_m5_width 0.120
set strap_m5_space 0.072
set strap_m5_pitch 4.320
set strap_m5_offset 1.000
set strap_m6_width 0.288
set strap_m6_space 0.096
set strap_m6_pitch 4.320
set strap_m6_offset 1.504

# ===========================================================================
# Taps
# ===========================================================================
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 20

# ===========================================================================
# Placement
# ===========================================================================
set place_density 0.60

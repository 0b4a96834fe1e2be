# ---------------------------------------------------------------------------
# views.tcl : abstract and timing views of the routed lane
# ---------------------------------------------------------------------------
# One view a session: with several corners loaded the fast view would take
# the slow clock-to-output. The SDC is read without port drivers, which the
# top's own cells replace.
set ::lane_timing_view 1
set view $::env(LANE_VIEW)
if {$view ne "lef"} { set ::env(LANE_CORNERS) $view }
source flow/lane/corners.tcl

read_db $build_dir/finish/finish.odb
set view_dir $build_dir/views

# ===========================================================================
# Abstract
# ===========================================================================
# The M6 straps are the supply pins, where the top lands its M7 grid. The
# shapes within 2 um of the boundary are kept as they are and the inside is
# closed. A layer closed over the whole die, boundary and pins included,
# left the top's router no legal way into the pins: its first detailed
# route stopped at 40,403 markers along the pin rows. The edge shapes are
# not bloated, because bloated they merged into one M5 strip over the
# south pins and every top wire into such a pin broke its spacing. The
# make rule then moves each pin's own wire from the obstructions into the
# pin (abstract_pins.py), since a top wire that ended on the stub met that
# wire as an obstruction at its line end.
if {$view eq "lef"} {
  write_abstract_lef -bloat_factor 0 -edge_detail 2.0 $view_dir/vpf_lane.lef
  return
}

# ===========================================================================
# Timing view
# ===========================================================================
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef -corner $view $build_dir/finish/vpf_lane.spef
write_timing_model -library_name vpf_lane_$view -corner $view $view_dir/vpf_lane_$view.lib

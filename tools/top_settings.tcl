# ---------------------------------------------------------------------------
# top_settings.tcl : laypnr settings of the top's layout stages
# ---------------------------------------------------------------------------

# No buffers against crosstalk: no limit of the specification asks for
# them, and over the partitions they took thousands of repeater sites.
set_signoff_parts -noise_cures 0

# The upper row's wires over the lower row keep to M4 and above, so that
# none runs down a lower column channel on M2 or M3. Held to M6 and M7,
# those that drop straight to the band overflowed M6 in the row channel.
set crossings [lower_row_crossings]
if {[llength $crossings] > 0} {
  set_net_routing -layers M4-M7 [get_nets $crossings]
}
puts "tool settings: [llength $crossings] nets over the lower row on M4 to M7"

# Setup repair on global routes changes only the cells of failing paths.
# Sizing every cell there broke hold at 804 ends and took 9,000 hold
# buffers.
set route_repair_options {-few_cells}

# ---------------------------------------------------------------------------
# views.tcl : abstract and timing views of the routed top
# ---------------------------------------------------------------------------
# One view a session, as for the partition: with several corners loaded the
# fast view would take the slow clock-to-output.
source [file dirname [info script]]/settings.tcl

set view $::env(TOP_VIEW)
if {$view eq "lef"} {
  read_views
  read_db $build_dir/finish.odb
  write_abstract_lef -bloat_factor 10 -edge_detail 2.0 $build_dir/views/vpf_top.lef
  exit
}

# ---------------------------------------------------------------------------
# Timing view of one corner
# ---------------------------------------------------------------------------
set corners [list $view]
read_corner_views
read_db $build_dir/finish.odb
# The view is written from a copy of the SDC without its driving cells,
# because the SoC's own cells drive these ports.
set ::clock_tree_built 1
set source [open $top_sdc]
set text [read $source]
close $source
set copy [open $build_dir/views/vpf_top_no_drivers.sdc w]
puts $copy [regsub -all -line {^\s*set_driving_cell .*$} $text ""]
close $copy
read_sdc $build_dir/views/vpf_top_no_drivers.sdc
set_layers
read_spef -corner $view $build_dir/final.spef
write_timing_model -library_name vpf_top_$view -corner $view $build_dir/views/vpf_top_$view.lib

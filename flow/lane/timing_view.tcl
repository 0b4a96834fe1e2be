# ---------------------------------------------------------------------------
# timing_view.tcl : Liberty view of the placed lane at one corner
# ---------------------------------------------------------------------------
# One corner is loaded per session, because a session with several gives
# the fast view the slow clock-to-output. The SDC is read without port
# drivers, which the top's own cells replace.
set ::lane_timing_view 1
source flow/lane/load.tcl

read_db $build_dir/place/place.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name vpf_lane_$corner \
  $build_dir/view_$corner/vpf_lane_$corner.lib

# ---------------------------------------------------------------------------
# corners.tcl : views of the lane at the slow and fast corners
# ---------------------------------------------------------------------------
source flow/lane/config.tcl

set build_dir  $::env(LANE_BUILD)
set sdc_func   constraints/vpf_lane_func.sdc
set sdc_shift  constraints/vpf_lane_shift.sdc
set corners    {SS FF}
if {[info exists ::env(LANE_CORNERS)]} { set corners $::env(LANE_CORNERS) }

read_lef -tech $tech_lef
foreach lef $cell_lefs {
  read_lef -library $lef
}

# The SRAM has one typical view, which serves every corner. A library name
# can be read once a session, so each corner reads a copy of that view
# under a name of its own.
proc sram_view {corner} {
  global lib_dir sram_master build_dir
  set source [open $lib_dir/$sram_master.lib]
  set text [read $source]
  close $source
  file mkdir $build_dir/libs
  set path $build_dir/libs/${sram_master}_$corner.lib
  set copy [open $path w]
  puts -nonewline $copy [regsub {library\s*\(\s*(\w+)\s*\)} $text "library(\\1_$corner)"]
  close $copy
  return $path
}

# The fast corner also holds a later SIMPLE library beside the kit's
# release. The release is read, as at the other corners.
define_corners {*}$corners
foreach corner $corners {
  foreach vt $vt_flavors {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner \
        [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  read_liberty -corner $corner [sram_view $corner]
}

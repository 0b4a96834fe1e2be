# ---------------------------------------------------------------------------
# flat_timing.tcl : timing of both levels with extracted parasitics
# ---------------------------------------------------------------------------

set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set report_dir  $::env(FLAT_REPORTS)
set lib_dir     $::env(PLATFORM_DIR)/lib/NLDM
set dry_run     [expr {[info exists ::env(FLAT_DRY_RUN)] && $::env(FLAT_DRY_RUN) eq "1"}]
set lane_count  8
set sram_master fakeram_256x64

if {$mode ni {func shift}} { error "flat_timing: mode $mode is neither func nor shift" }
if {$corner ni {SS FF}}    { error "flat_timing: corner $corner is neither SS nor FF" }

# ===========================================================================
# Inputs
# ===========================================================================
set top_netlist  $::env(FLAT_TOP_NETLIST)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set lane_spef    $::env(FLAT_LANE_SPEF)
set top_sdc      constraints/vpf_top_$mode.sdc
set lane_sdc     constraints/vpf_lane_$mode.sdc

# A dry run times an unrouted top, which has no parasitics of its own. Its
# figures describe the script, never the design.
set inputs [list $top_netlist $lane_netlist $lane_spef $top_sdc $lane_sdc]
set spefs  [list $lane_spef vpf_lane]
if {!$dry_run} {
  set top_spef $::env(FLAT_TOP_SPEF)
  lappend inputs $top_spef
  lappend spefs $top_spef vpf_top
}
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    error "flat_timing: input $path is missing or empty"
  }
}

# Each SPEF must be written for the design that it is read onto.
foreach {path design} $spefs {
  set spef_file [open $path]
  set header [read $spef_file 4096]
  close $spef_file
  if {![regexp {\*DESIGN\s+"([^"]*)"} $header -> named] || $named ne $design} {
    error "flat_timing: $path is not a SPEF of $design"
  }
}
file mkdir $report_dir
foreach name {row.txt paths.txt} { file delete $report_dir/$name }

# ===========================================================================
# Libraries
# ===========================================================================
# The partition uses all three threshold flavors. The fast SIMPLE RVT
# library has a later release beside the kit's; the first by name is read,
# as in the partition's flow.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {![llength $found]} { error "flat_timing: no $group $vt library at $corner in $lib_dir" }
    read_liberty [lindex $found 0]
  }
}

# The SRAM has a typical view only, which serves both corners.
read_liberty $lib_dir/$sram_master.lib

# ===========================================================================
# Netlists
# ===========================================================================
# No LEF is read: the design is linked from Liberty and timed only.
read_verilog $lane_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes vpf_top]} {
  error "flat_timing: vpf_top does not link from $top_netlist and $lane_netlist"
}

# Every partition must be its routed netlist, never a timing model.
if {[llength [get_lib_cells -quiet */vpf_lane]]} {
  error "flat_timing: a Liberty cell vpf_lane is loaded"
}
for {set index 0} {$index < $lane_count} {incr index} {
  set lane [get_cells -quiet u_lane$index]
  if {![llength $lane] || [get_property $lane ref_name] ne "vpf_lane"
      || ![get_property $lane is_hierarchical]} {
    error "flat_timing: u_lane$index is not a vpf_lane netlist instance"
  }
}
set cell_count [sta::network_leaf_instance_count]

# ===========================================================================
# Parasitics
# ===========================================================================
if {!$dry_run} {
  read_spef $top_spef
}
for {set index 0} {$index < $lane_count} {incr index} {
  read_spef -path u_lane$index $lane_spef
}

# ===========================================================================
# Annotation check
# ===========================================================================
# A driver whose net has no load is left out of the extraction, so it is
# counted apart. In a dry run the top has no parasitics, which leaves the
# top's drivers bare and the partition outputs annotated in part; only
# drivers inside a partition without any parasitics fail there.
report_parasitic_annotation -report_unannotated > $report_dir/annotation.rpt
set report [open $report_dir/annotation.rpt]
set section ""
set listed [dict create none {} part {}]
set counts [dict create]
foreach line [split [read $report] \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section none
    dict set counts none $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section part
    dict set counts part $count
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name] && $section ne ""} {
    dict lappend listed $section $name
  } elseif {[string trim $line] ne ""} {
    error "flat_timing: unparsed annotation line: $line"
  }
}
close $report
foreach section {none part} {
  if {![dict exists $counts $section]
      || [dict get $counts $section] != [llength [dict get $listed $section]]} {
    error "flat_timing: the annotation report does not list its $section drivers as counted"
  }
}

set bare {}
set loadless 0
foreach name [dict get $listed none] {
  if {$dry_run && ![string match u_lane* $name]} continue
  set driver [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net] || ![llength [sta::net_load_pins $net]]} {
    incr loadless
  } else {
    lappend bare $name
  }
}
set partial [expr {$dry_run ? {} : [dict get $listed part]}]
set annotation [format "annotation: %d drivers without parasitics, %d of them without loads, %d in part" \
  [dict get $counts none] $loadless [dict get $counts part]]
if {$dry_run} {
  append annotation " (dry run: no top SPEF, loads counted in the partitions only)"
}
puts $annotation
if {[llength $bare] || [llength $partial]} {
  error "flat_timing: [llength $bare] drivers have no parasitics and [llength $partial]\
    have them in part, such as [lrange [concat $bare $partial] 0 4]"
}

# ===========================================================================
# Constraints
# ===========================================================================
# The top's port budgets take their reference from the built clock tree.
set ::clock_tree_built 1
read_sdc $top_sdc

# The partition's SRAM derate is taken from its own SDC. The rest of that
# file constrains the partition's ports, which are joined here.
set sdc_file [open $lane_sdc]
set derates [regexp -all -inline -line "^set_timing_derate .*/${sram_master}\\\]\\s*\$" [read $sdc_file]]
close $sdc_file
if {[llength $derates] != 2} {
  error "flat_timing: expected an early and a late SRAM derate in $lane_sdc, found [llength $derates]"
}
foreach derate $derates {
  eval $derate
}
set_propagated_clock [all_clocks]

# ===========================================================================
# Slack
# ===========================================================================
set figures [dict create]
foreach {side delay} {setup max hold min} {
  dict set figures $side wns  [worst_slack -$delay]
  dict set figures $side tns  [total_negative_slack -$delay]
  dict set figures $side ends [sta::endpoint_violation_count $delay]
  dict set figures $side worst [lrange [find_timing_paths -path_delay $delay -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack] 0 9]
  if {![llength [dict get $figures $side worst]]} {
    error "flat_timing: no $side paths found in $mode at $corner"
  }
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report_dir/${side}_paths.rpt
}

# ===========================================================================
# Partition boundary by port group
# ===========================================================================
# In func, the worst path through each group of partition pins, one for each
# path group that it reaches, beside the partition's port budgets.
set boundary {}
if {$mode eq "func"} {
  # A group held constant at the top reports no path.
  set pin_groups [dict create]
  set lanes {}
  for {set index 0} {$index < $lane_count} {incr index} {
    lappend lanes [get_cells u_lane$index]
  }
  foreach pin [get_pins -of_objects $lanes] {
    set name [get_full_name $pin]
    regsub {\[[0-9]+\]$} [regsub {^.*/} $name {}] {} base
    if {$base in {clk ring_clk}} continue
    dict lappend pin_groups [list $base [get_property $pin direction]] $name
  }
  if {[dict size $pin_groups] == 0} { error "flat_timing: no partition pins found to group" }
  foreach key [lsort [dict keys $pin_groups]] {
    lassign $key base direction
    foreach {side delay} {setup max hold min} {
      set ends [find_timing_paths -through [get_pins [dict get $pin_groups $key]] -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        lappend boundary [list $side $base $direction -- --]
      }
      foreach end $ends {
        set clock [get_property $end endpoint_clock]
        lappend boundary [list $side $base $direction [expr {$clock eq "" ? "none" : [get_name $clock]}] \
          [format %.1f [get_property $end slack]]]
      }
    }
  }
}

# ===========================================================================
# Summary
# ===========================================================================
# A negative slack ends the session with exit status 1 after its row is
# written, which tells it from an error. A dry run ends on its own errors
# only, as its slack means nothing.
set failed [expr {!$dry_run && ([dict get $figures setup wns] < 0 || [dict get $figures hold wns] < 0)}]
set result [expr {$dry_run ? "dry" : ($failed ? "fail" : "pass")}]

set row [open $report_dir/row.txt w]
puts $row [format "%-6s %-6s %12s %14s %10s %12s %14s %10s %8s  %s" mode corner \
  setup_wns_ps setup_tns_ps setup_ends hold_wns_ps hold_tns_ps hold_ends cells result]
puts $row [format "%-6s %-6s %12.1f %14.1f %10d %12.1f %14.1f %10d %8d  %s" $mode $corner \
  [dict get $figures setup wns] [dict get $figures setup tns] [dict get $figures setup ends] \
  [dict get $figures hold wns] [dict get $figures hold tns] [dict get $figures hold ends] \
  $cell_count $result]
close $row

set paths [open $report_dir/paths.txt w]
puts $paths "$mode $corner, $annotation"
foreach side {setup hold} {
  foreach end [dict get $figures $side worst] {
    puts $paths [format "  %-5s %9.1f  %s -> %s" $side [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
# Setup is listed at SS and hold at FF.
foreach side [expr {$corner eq "SS" ? "setup" : "hold"}] {
  foreach line [lsort -index 1 $boundary] {
    lassign $line line_side base direction clock slack
    if {$line_side ne $side} continue
    puts $paths [format "  %-5s %9s  boundary %-18s %-7s %s" $side $slack $base $direction $clock]
  }
}
close $paths

puts [format "flat timing %s %s: setup %.1f ps, hold %.1f ps, %s" $mode $corner \
  [dict get $figures setup wns] [dict get $figures hold wns] $result]
if {$failed} {
  exit 1
}

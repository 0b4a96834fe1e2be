# ---------------------------------------------------------------------------
# partition_budgets.tcl : partition port budgets from the top layout
# ---------------------------------------------------------------------------

set mode        $::env(BUDGET_MODE)
set platform    $::env(PLATFORM_DIR)
set lib_dir     $platform/lib/NLDM
set top_db      $::env(BUDGET_DB)
set top_source  $::env(BUDGET_SOURCE)
set lane_lef    $::env(BUDGET_LANE_LEF)
set lane_lib    $::env(BUDGET_LANE_LIB)
set arrivals    $::env(BUDGET_LANE_ARRIVALS)
set report_dir  $::env(BUDGET_REPORTS)
set budget_sdc  $::env(BUDGET_SDC)
set top_sdc     constraints/vpf_top_$mode.sdc
set lane_sdc    constraints/vpf_lane_$mode.sdc
set lane_count  8

if {$mode ni {func shift}} { error "partition_budgets: mode $mode is neither func nor shift" }
foreach path [list $top_db $lane_lef $lane_lib $arrivals $top_sdc $lane_sdc] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "partition_budgets: input $path is missing or empty"
  }
}
file mkdir $report_dir

# ===========================================================================
# Partition constraints
# ===========================================================================
# The partition's own file is evaluated in a safe interpreter whose SDC
# commands only record their arguments. Its port delays are the figures
# that the budgets are held to, and its other commands are written again
# ahead of the budgets. Any command not listed here stops the session.
set recorder [interp create -safe]
set recorded {}
proc record {name args} {
  lappend ::recorded [list $name {*}$args]
  return ""
}
proc object {name args} {
  return [list OBJECT $name {*}$args]
}
foreach name {get_ports get_clocks get_lib_cells all_clocks all_inputs all_outputs} {
  interp alias $recorder $name {} object $name
}
foreach name {create_clock set_clock_uncertainty set_case_analysis set_timing_derate set_driving_cell
              set_load set_input_delay set_output_delay set_max_delay set_false_path source} {
  interp alias $recorder $name {} record $name
}
interp alias $recorder at_mean_arrival {} apply {{clock} { list -clock $clock }}
set sdc_file [open $lane_sdc]
set sdc_text [read $sdc_file]
close $sdc_file
if {[catch {interp eval $recorder $sdc_text} message]} {
  error "partition_budgets: $lane_sdc does not read as expected: $message"
}
interp delete $recorder

# Port figures by pattern, and the commands to write again
set sdc_delays {}
set own_driver {}
set uncertainty {}
set periods {}
set kept {}
foreach command $recorded {
  set name [lindex $command 0]
  switch -- $name {
    set_input_delay - set_output_delay {
      set clock [lindex $command [expr {[lsearch -exact $command -clock] + 1}]]
      set side [expr {"-max" in $command ? "max" : "min"}]
      set ports [lindex $command end]
      if {[lindex $ports 0] ne "OBJECT" || [lindex $ports 1] ne "get_ports"} {
        error "partition_budgets: $name in $lane_sdc names no ports"
      }
      foreach pattern [join [lrange $ports 2 end]] {
        dict set sdc_delays $pattern $side [list $clock [lindex $command end-1]]
      }
    }
    set_clock_uncertainty {
      if {"-setup" in $command} { set uncertainty [lindex $command 2] }
      lappend kept $command
    }
    create_clock {
      dict set periods [lindex $command 2] [lindex $command 4]
      lappend kept $command
    }
    set_driving_cell {
      set own_driver [list [lindex $command [expr {[lsearch -exact $command -lib_cell] + 1}]] \
        [lindex $command [expr {[lsearch -exact $command -pin] + 1}]]]
    }
    set_load {}
    default { lappend kept $command }
  }
}
if {$uncertainty eq "" || [dict size $periods] == 0 || [dict size $sdc_delays] == 0 || $own_driver eq ""} {
  error "partition_budgets: $lane_sdc gives no clock, setup uncertainty, driver or port delay"
}

# Mean register clock latency of the partition at SS, the reference of
# its port delays
set arrival_file [open $arrivals]
set lane_latency {}
foreach line [split [read $arrival_file] \n] {
  if {[regexp {^(\S+)\s+SS\s+registers\s+\d+\s+mean\s+(-?[0-9.]+)} $line -> clock mean]} {
    dict set lane_latency $clock $mean
  }
}
close $arrival_file
foreach clock [dict keys $periods] {
  if {![dict exists $lane_latency $clock]} {
    error "partition_budgets: $arrivals gives no mean register arrival of $clock at SS"
  }
}

# ===========================================================================
# Libraries and top database
# ===========================================================================
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lane_lef
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    if {![llength $found]} { error "partition_budgets: no $group $vt library at SS in $lib_dir" }
    read_liberty [lindex $found 0]
  }
}
read_liberty $lane_lib
if {![llength [get_lib_cells -quiet */vpf_lane]]} {
  error "partition_budgets: $lane_lib holds no vpf_lane cell"
}

# The router writes a database that this release cannot read, so the make
# rule hands over the DEF that the router wrote from it.
if {[file extension $top_db] eq ".odb"} {
  read_db $top_db
} else {
  read_def $top_db
}

for {set index 0} {$index < $lane_count} {incr index} {
  set lane [get_cells -quiet u_lane$index]
  if {![llength $lane] || [get_property $lane ref_name] ne "vpf_lane"} {
    error "partition_budgets: partition u_lane$index is missing from $top_db"
  }
}
set lanes [get_cells -filter "ref_name == vpf_lane" *]
if {[llength $lanes] != $lane_count} {
  error "partition_budgets: $top_db holds [llength $lanes] vpf_lane instances, not $lane_count"
}

# ===========================================================================
# Top constraints and wires
# ===========================================================================
set ::clock_tree_built 1
read_sdc $top_sdc
# The kit's clock gate times CLK to GCLK under SE for a falling edge only,
# and a constant SE turns off its other arcs, so in shift no rising clk
# edge reaches a partition. SE is left unknown at the gates, which are
# transparent in this mode, so that both edges pass.
if {$mode eq "shift"} {
  set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] \
    -filter "lib_pin_name == SE"]
  if {![llength $gate_enables]} { error "partition_budgets: no clock gate test enable found in shift" }
  set_logic_dc $gate_enables
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
if {[info exists ::env(BUDGET_SPEF)] && $::env(BUDGET_SPEF) ne ""} {
  read_spef $::env(BUDGET_SPEF)
  set wires "extracted, $::env(BUDGET_SPEF)"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}
set top_wns [worst_slack -max]

# ===========================================================================
# Boundary pins
# ===========================================================================
# Clock pins are the references. A pin held constant (tied or set by case
# analysis at the top) carries no timing and is listed apart; any other
# pin without a path fails the session.
set inputs {}
set outputs {}
set constants {}
set clock_pins {}
foreach lane $lanes {
  foreach pin [get_pins -of_objects $lane] {
    if {[sta::is_clock $pin]} {
      dict set clock_pins [get_full_name $pin] 1
      continue
    }
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      lappend constants [list [get_full_name $pin] $value]
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
}

# Clock edge at a partition clock pin, midway between early and late as in
# the partition's own reference
proc clock_at {lane clock} {
  set pin [get_pins -quiet $lane/$clock]
  if {![llength $pin]} { error "partition_budgets: $lane has no clock pin $clock" }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || [catch {expr {abs($early) + abs($late)}} sum] || $sum > 1e20} {
    error "partition_budgets: no arrival of $clock at $lane/$clock (early $early, late $late)"
  }
  return [expr {($early + $late) / 2.0}]
}

# Port names of the partition by group, to tell a whole bus from part of one
set all_ports {}
foreach pin [get_pins -of_objects [lindex $lanes 0]] {
  regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} base
  dict set all_ports $base [get_property $pin lib_pin_name] 1
}

proc port_group {pin} {
  regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} base
  return $base
}

# Drive number of an ASAP7 cell name (BUFx12f 12, INVxp67 0.67)
proc drive_strength {cell} {
  if {![regexp {x(\d*)p?(\d*)} [regsub {_ASAP7.*$} $cell {}] -> whole fraction]} { return 0 }
  return [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : "0.$fraction")}]
}

proc net_load {pin} {
  set net [get_nets -of_objects $pin]
  with_output_to_variable text [list report_net -digits 3 [get_full_name $net]]
  if {![regexp {Pin capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]
      || ![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> wire_low wire_high]} {
    error "partition_budgets: report_net of [get_full_name $net] does not read as expected"
  }
  set pins [expr {$high eq "" ? $low : $high}]
  set wire [expr {$wire_high eq "" ? $wire_low : $wire_high}]
  return [list $pins $wire]
}

# ===========================================================================
# Input arrivals
# ===========================================================================
# Budget at each input port: the latest arrival at that pin of any of the
# eight partitions, less the clock edge at its clock pin, with the weakest
# driver of that pin.
# Path ends are read out before any other query, which may free them.
set groups {}
set clock_edges {}
foreach lane $lanes {
  foreach clock [dict keys $periods] {
    dict set clock_edges [get_full_name $lane] $clock [clock_at [get_full_name $lane] $clock]
  }
}
puts "partition budgets: [llength $inputs] inputs, [llength $outputs] outputs, [llength $constants] constant pins"
set input_ends [find_timing_paths -to $inputs -path_delay max -endpoint_path_count 1 \
  -group_path_count [expr {2 * [llength $inputs]}] -unique_paths_to_endpoint]
set input_paths {}
foreach end $input_ends {
  lappend input_paths [list [get_full_name [get_property $end endpoint]] \
    [get_name [get_property $end endpoint_clock]] \
    [get_property [lindex [get_property $end points] end] arrival] [get_property $end slack] \
    [get_full_name [get_property $end startpoint]]]
}
set timed {}
foreach path $input_paths {
  lassign $path name clock arrival slack start
  set pin [get_pins $name]
  set lane [get_full_name [get_cells -of_objects $pin]]
  set budget [expr {$arrival - [dict get $clock_edges $lane $clock]}]
  set key [list [get_property $pin lib_pin_name] input $clock]
  dict set groups $key group [port_group $pin]
  dict set timed $name 1

  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} { error "partition_budgets: $name has [llength $driver] drivers" }
  set cell [get_property [get_cells -of_objects $driver] ref_name]
  set driver_pin [get_property $driver lib_pin_name]
  set slew [get_property $pin slew_max]

  dict set groups $key count [expr {[dict exists $groups $key count] ? [dict get $groups $key count] + 1 : 1}]
  dict set groups $key ports [get_property $pin lib_pin_name] 1
  if {![dict exists $groups $key budget] || $budget > [dict get $groups $key budget]} {
    dict set groups $key budget $budget
    dict set groups $key worst $name
    dict set groups $key worst_port [get_property $pin lib_pin_name]
    dict set groups $key slack $slack
    dict set groups $key start $start
  }
  # A pin driven straight from another partition keeps the partition's own
  # driver, since the partition's timing view is no cell of its session.
  set strength [drive_strength $cell]
  if {$cell eq "vpf_lane"} {
    dict set groups $key from_partition 1
  } elseif {![dict exists $groups $key strength] || $strength < [dict get $groups $key strength]} {
    dict set groups $key strength $strength
    dict set groups $key driver [list $cell $driver_pin [get_full_name $driver]]
  }
  if {![dict exists $groups $key slew] || $slew > [dict get $groups $key slew]} {
    dict set groups $key slew $slew
  }
}
set untimed {}
foreach pin $inputs {
  if {![dict exists $timed [get_full_name $pin]]} { lappend untimed [get_full_name $pin] }
}

# ===========================================================================
# Output required times
# ===========================================================================
# Required time at each output port: the arrival at the pin plus the worst
# slack through it, less the clock edge at the partition's clock pin, the
# earliest of the eight partitions, with the largest load of that pin. The
# clock of each output is the one with an arc to it in the timing view.
set output_clocks {}
set first [get_full_name [lindex $lanes 0]]
foreach pin $outputs {
  if {[get_full_name [get_cells -of_objects $pin]] ne $first} continue
  foreach clock [dict keys $periods] {
    if {![catch {get_timing_edges -from [get_pins $first/$clock] -to $pin} edges] && [llength $edges]} {
      dict lappend output_clocks [get_property $pin lib_pin_name] $clock
    }
  }
}

set unloaded {}
set worst_outputs {}
foreach pin $outputs {
  set name [get_full_name $pin]
  set port [get_property $pin lib_pin_name]
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net]] == 0} {
    lappend unloaded $name
    continue
  }
  if {![dict exists $output_clocks $port] || [llength [dict get $output_clocks $port]] != 1} {
    error "partition_budgets: output $port has no single clock arc in $lane_lib"
  }
  set clock [dict get $output_clocks $port]
  set lane [get_full_name [get_cells -of_objects $pin]]
  set required ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if {![string is double -strict $arrival] || ![string is double -strict $slack]
        || abs($arrival) > 1e20 || abs($slack) > 1e20} continue
    set here [expr {$arrival + $slack - [dict get $clock_edges $lane $clock]}]
    if {$required eq "" || $here < $required} {
      set required $here
      set worst_slack $slack
    }
  }
  if {$required eq ""} {
    lappend untimed $name
    continue
  }
  set key [list $port output $clock]
  dict set groups $key group [port_group $pin]
  lassign [net_load $pin] pin_load wire_load
  set load [expr {$pin_load + $wire_load}]

  dict set groups $key count [expr {[dict exists $groups $key count] ? [dict get $groups $key count] + 1 : 1}]
  dict set groups $key ports $port 1
  if {![dict exists $groups $key required] || $required < [dict get $groups $key required]} {
    dict set groups $key required $required
    dict set groups $key worst $name
    dict set groups $key worst_port $port
    dict set groups $key slack $worst_slack
  }
  if {![dict exists $groups $key load] || $load > [dict get $groups $key load]} {
    dict set groups $key load $load
    dict set groups $key load_parts [list $pin_load $wire_load]
  }
}

# Each port's budget, then a summary by port group for the report
foreach key [dict keys $groups] {
  lassign $key port side clock
  set latency [dict get $lane_latency $clock]
  set period [dict get $periods $clock]
  if {$side eq "input"} {
    set at_pin [dict get $groups $key budget]
    set budget [expr {$at_pin - $latency}]
  } else {
    set at_pin [dict get $groups $key required]
    set budget [expr {$period - $uncertainty - $at_pin + $latency}]
  }
  dict set groups $key at_pin $at_pin
  dict set groups $key sdc_budget $budget
}

set summary {}
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign $key port side clock
  set values [dict get $groups $key]
  set group_key [list [dict get $values group] $side $clock]
  set pins [dict get $values count]
  if {[dict exists $summary $group_key count]} {
    set pins [expr {$pins + [dict get $summary $group_key count]}]
  }
  dict set summary $group_key count $pins
  dict set summary $group_key ports $port 1
  if {![dict exists $summary $group_key sdc_budget]
      || [dict get $values sdc_budget] > [dict get $summary $group_key sdc_budget]} {
    foreach field {sdc_budget at_pin worst worst_port slack start} {
      if {[dict exists $values $field]} { dict set summary $group_key $field [dict get $values $field] }
    }
  }
  if {[dict exists $values from_partition]} { dict set summary $group_key from_partition 1 }
  if {[dict exists $values strength] && (![dict exists $summary $group_key strength]
      || [dict get $values strength] < [dict get $summary $group_key strength])} {
    dict set summary $group_key strength [dict get $values strength]
    dict set summary $group_key driver [dict get $values driver]
  }
  foreach field {slew load} {
    if {[dict exists $values $field] && (![dict exists $summary $group_key $field]
        || [dict get $values $field] > [dict get $summary $group_key $field])} {
      dict set summary $group_key $field [dict get $values $field]
      if {$field eq "load"} { dict set summary $group_key load_parts [dict get $values load_parts] }
    }
  }
}


# Capture of the worst output of each group, which must be launched by
# the group's clock
dict for {key values} $summary {
  lassign $key group side clock
  if {$side ne "output"} continue
  set worst [dict get $values worst]
  set ends [find_timing_paths -through [get_pins $worst] -path_delay max]
  if {![llength $ends]} { error "partition_budgets: no path through $worst" }
  set end [lindex $ends 0]
  set launch [get_name [get_property $end startpoint_clock]]
  set capture [get_full_name [get_property $end endpoint]]
  if {$launch ne $clock} {
    error "partition_budgets: the worst path through $worst starts on $launch, not $clock"
  }
  dict set summary $key end $capture
}

if {[llength $untimed]} {
  error "partition_budgets: [llength $untimed] partition pins have no timing in $mode, such as\
    [lrange $untimed 0 4]"
}

# ===========================================================================
# Budgets against the partition's own figures
# ===========================================================================
# Both are taken to the partition's reference, its mean register clock
# latency: an input arrives the latency earlier, and an output delay is
# the period less uncertainty and required time, plus the latency.
# SDC port patterns take brackets literally.
proc sdc_figure {name clock} {
  foreach {pattern figures} $::sdc_delays {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
      if {![dict exists $figures max]} continue
      lassign [dict get $figures max] figure_clock figure
      if {$figure_clock eq $clock} { return $figure }
    }
  }
  return ""
}

proc sdc_minimum {name clock} {
  foreach {pattern figures} $::sdc_delays {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name] && [dict exists $figures min]} {
      lassign [dict get $figures min] figure_clock figure
      if {$figure_clock eq $clock} { return $figure }
    }
  }
  error "partition_budgets: no minimum delay for $name on $clock"
}

set rows {}
set misses 0
foreach key [lsort [dict keys $summary]] {
  lassign $key group side clock
  set budget [dict get $summary $key sdc_budget]
  set figure [sdc_figure [dict get $summary $key worst_port] $clock]
  if {$figure eq ""} {
    error "partition_budgets: $lane_sdc gives no $side delay on $clock for $group"
  }
  set margin [expr {$figure - $budget}]
  set verdict [expr {$margin >= 0 ? "safe" : "MISS"}]
  if {$margin < 0} { incr misses }
  lappend rows [list $group $side $clock [dict get $summary $key count] [dict get $summary $key at_pin] $budget \
    $figure $margin $verdict [dict get $summary $key slack] [dict get $summary $key worst]]
}

# ===========================================================================
# Report
# ===========================================================================
set report [open $report_dir/budgets.txt w]
puts $report "Partition budgets, mode $mode, SS, from $top_source"
puts $report "wires $wires, top setup WNS [format %.1f $top_wns] ps"
dict for {clock latency} $lane_latency {
  puts $report "partition mean register latency $clock [format %.1f $latency] ps ($arrivals)"
}
puts $report "constant pins, untimed: [llength $constants]"
puts $report "outputs without a load at the top: [llength $unloaded] [lrange $unloaded 0 7]"
puts $report ""
puts $report [format "%-14s %-6s %-8s %5s %9s %9s %7s %8s %-6s %9s  %s" group side clock pins \
  at_pin_ps budget_ps sdc_ps margin result slack_ps worst_pin]
foreach row $rows {
  puts $report [format "%-14s %-6s %-8s %5d %9.1f %9.1f %7.1f %8.1f %-6s %9.1f  %s" {*}$row]
}
puts $report ""
puts $report "drivers of inputs (weakest) and loads of outputs (largest)"
foreach key [lsort [dict keys $summary]] {
  lassign $key group side clock
  if {$side eq "input"} {
    if {[dict exists $summary $key driver]} {
      lassign [dict get $summary $key driver] cell driver_pin instance
    } else {
      lassign [list vpf_lane output "another partition"] cell driver_pin instance
    }
    puts $report [format "%-14s %-8s driver %s/%s (%s), slew up to %.1f ps, worst from %s" $group $clock \
      $cell $driver_pin $instance [dict get $summary $key slew] [dict get $summary $key start]]
  } else {
    lassign [dict get $summary $key load_parts] pin_load wire_load
    puts $report [format "%-14s %-8s load %.2f fF (pins %.2f, wire %.2f), worst to %s" $group $clock \
      [dict get $summary $key load] $pin_load $wire_load [dict get $summary $key end]]
  }
}
puts $report ""
puts $report "constant pins"
foreach constant $constants {
  puts $report "  [lindex $constant 0] [lindex $constant 1]"
}
close $report

# ===========================================================================
# Budget constraints
# ===========================================================================
proc sdc_words {words} {
  set out {}
  foreach word $words {
    if {[lindex $word 0] eq "OBJECT"} {
      set arguments [lrange $word 2 end]
      lappend out "\[[lindex $word 1][expr {[llength $arguments] ? " [list [join $arguments]]" : ""}]\]"
    } elseif {[string match {-*} $word] || [string is double -strict $word]} {
      lappend out $word
    } else {
      lappend out [list $word]
    }
  }
  return [join $out " "]
}

# A whole bus is written as NAME[*], and long lists over several lines.
proc port_list {names} {
  set by_group {}
  foreach name $names {
    regsub {\[[0-9]+\]$} $name {} base
    dict lappend by_group $base $name
  }
  set words {}
  dict for {base members} $by_group {
    if {[llength $members] == [dict size [dict get $::all_ports $base]] && [llength $members] > 1} {
      lappend words "$base\[*\]"
    } else {
      lappend words {*}$members
    }
  }
  set lines {}
  for {set first 0} {$first < [llength $words]} {incr first 8} {
    lappend lines [join [lrange $words $first [expr {$first + 7}]] " "]
  }
  return [join $lines "\n    "]
}

set file_name [file tail $budget_sdc]
set rule "# [string repeat - 75]"
set out [open $budget_sdc.new w]
puts $out $rule
puts $out "# $file_name : partition port budgets, mode $mode"
puts $out $rule
puts $out "# Generated by scripts/partition_budgets.tcl from the top database"
puts $out "# $top_source; do not edit."
puts $out "# Units are those of the ASAP7 Liberty: ps and fF."
puts $out ""
puts $out "# [string repeat = 75]"
puts $out "# Clocks, mode and derates, as the partition's own constraints"
puts $out "# [string repeat = 75]"
foreach command $kept {
  puts $out [sdc_words $command]
}
foreach clock [dict keys $periods] {
  puts $out ""
  puts $out "# [string repeat = 75]"
  puts $out "# $clock ports"
  puts $out "# [string repeat = 75]"
  puts $out "# Delays are taken to the register nearest the partition's mean $clock"
  puts $out "# latency, [format %.1f [dict get $lane_latency $clock]] ps at SS, as the partition's own are."
  puts $out "# Only setup is budgeted, so the minimum delays are the partition's own."
  puts $out "set ${clock}_outside \[at_mean_arrival $clock\]"
  # Ports with the same figures share one command.
  set buckets {}
  foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key port side key_clock
    if {$key_clock ne $clock} continue
    set value [expr {int(ceil([dict get $groups $key sdc_budget]))}]
    set minimum [sdc_minimum $port $clock]
    if {$side eq "input"} {
      if {[dict exists $groups $key driver]} {
        set drive [lrange [dict get $groups $key driver] 0 1]
      } else {
        set drive [concat $own_driver own]
      }
    } else {
      set drive [format %.2f [dict get $groups $key load]]
    }
    dict lappend buckets [list $side $value $minimum $drive] $port
  }
  foreach bucket [lsort -dictionary [dict keys $buckets]] {
    lassign $bucket side value minimum drive
    set ports [port_list [dict get $buckets $bucket]]
    if {$side eq "input"} {
      lassign $drive cell driver_pin own
      if {$own ne ""} {
        puts $out "# Driven by another partition: the partition's own driver"
      }
      puts $out [format "set_driving_cell -lib_cell %-18s -pin %-2s \[get_ports {%s}\]" $cell $driver_pin $ports]
      puts $out [format "set_input_delay  {*}\$%s_outside -max %5d \[get_ports {%s}\]" $clock $value $ports]
      puts $out [format "set_input_delay  {*}\$%s_outside -min %5s \[get_ports {%s}\]" $clock $minimum $ports]
    } else {
      puts $out [format "set_load %6s \[get_ports {%s}\]" $drive $ports]
      puts $out [format "set_output_delay {*}\$%s_outside -max %5d \[get_ports {%s}\]" $clock $value $ports]
      puts $out [format "set_output_delay {*}\$%s_outside -min %5s \[get_ports {%s}\]" $clock $minimum $ports]
    }
  }
}
close $out
file rename -force $budget_sdc.new $budget_sdc

puts "partition budgets $mode: [llength $rows] port groups, $misses looser than the layout, top WNS\
  [format %.1f $top_wns] ps, [llength $constants] constant pins"
foreach row $rows {
  if {[lindex $row 8] eq "MISS"} {
    puts [format "  MISS %-14s %-6s %-8s budget %.1f ps, partition %.1f ps, short by %.1f ps" \
      [lindex $row 0] [lindex $row 1] [lindex $row 2] [lindex $row 5] [lindex $row 6] [expr {-[lindex $row 7]}]]
  }
}

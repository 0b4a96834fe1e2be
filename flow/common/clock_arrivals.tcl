# ---------------------------------------------------------------------------
# clock_arrivals.tcl : clock arrival at registers and port registers
# ---------------------------------------------------------------------------

# Arrival of the rising edge at each clock pin, midway between early and
# late, in the library's time unit. Returns a dict of pin name to time.
proc clock_arrivals {clock corner pins} {
  set head "($clock ^) r "
  set found {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

# Clock pins of the edge-triggered registers of a clock, clock gates and
# macros aside, as the port budgets count them.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {[regexp {^ICG} [get_property [get_lib_cells -of_objects $cell] name]]} continue
    lappend pins $pin
  }
  return $pins
}

# Clock pins of the registers that take an input port or drive an output
# port of the clock.
proc port_register_pins {clock skip_ports} {
  set cells {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $skip_ports} continue
    foreach pin [get_fanout -from $port -endpoints_only] {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only] {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set clocked [register_clock_pins $clock]
  set wanted [lsort -unique $cells]
  set pins {}
  foreach pin $clocked {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[lsearch -sorted $wanted $cell] >= 0} { lappend pins $pin }
  }
  return $pins
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Writes one line a corner: the registers' mean, spread and the largest gap
# of a port register or SRAM clock pin from the mean.
proc report_clock_arrivals {file clock corners skip_ports macro_pins} {
  set out [open $file a]
  set registers [register_clock_pins $clock]
  set port_pins [port_register_pins $clock $skip_ports]
  foreach corner $corners {
    set all [clock_arrivals $clock $corner $registers]
    if {![dict size $all]} { puts $out "$clock $corner: no propagated arrivals"; continue }
    set times [dict values $all]
    set mean [mean_of $times]
    set port_gap 0.0
    set port_worst ""
    foreach pin $port_pins {
      set name [get_full_name $pin]
      if {![dict exists $all $name]} continue
      set gap [expr {[dict get $all $name] - $mean}]
      if {abs($gap) > abs($port_gap)} { set port_gap $gap; set port_worst $name }
    }
    puts $out [format "%-9s %-3s registers %6d mean %7.1f min %7.1f max %7.1f  port registers %5d worst gap %+6.1f at %s" \
      $clock $corner [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [llength $port_pins] $port_gap $port_worst]
    if {[llength $macro_pins]} {
      set macro [clock_arrivals $clock $corner [get_pins $macro_pins]]
      dict for {name time} $macro {
        puts $out [format "%-9s %-3s macro clock %s %7.1f gap %+6.1f" $clock $corner $name $time [expr {$time - $mean}]]
      }
    }
  }
  close $out
}

# Worst setup and hold slack over the path groups at each corner.
proc report_corner_slacks {file corners} {
  set out [open $file w]
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner \
        -group_path_count 1 -format slack_only -digits 1]
      set worst ""
      foreach line [split $text \n] {
        if {[regexp {^\S+\s+(-?[0-9]+\.[0-9]+)$} [string trim $line] -> slack]} {
          if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
      }
      if {$worst eq ""} { error "report_corner_slacks: no $check slack at $corner" }
      puts $out [format "%-3s %-5s worst %7.1f" $corner $check $worst]
    }
  }
  close $out
}

# Markers in a report of the detailed router; a missing report fails.
proc count_markers {file} {
  set source [open $file]
  set count [regexp -all -line {^violation type:} [read $source]]
  close $source
  return $count
}

# ---------------------------------------------------------------------------
# hops.tcl : repeaters at both ends of the upper row's hops
# ---------------------------------------------------------------------------
# Every net between the band and the upper row is cut where it crosses the
# lower row: one repeater in the row channel above its upper pins and one
# in the band straight below, so that the wire between them runs straight
# down over the lower row. Placement estimates had kept such nets whole
# with one driver in the band, and the routed wires of up to 290 um broke
# the slew limit on 1,945 pins.

# The row that holds x and has skip such rows before it in the list, or
# else the row nearest to x.
proc hop_row {rows x skip} {
  set best ""
  set best_distance ""
  foreach row $rows {
    set box [$row getBBox]
    set distance [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    if {$distance == 0 && [incr skip -1] >= 0} continue
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
      if {$distance == 0} break
    }
  }
  return $best
}

proc hop_place {inst row x} {
  set box [$row getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus PLACED
}

proc insert_hop_repeaters {hop_driver side_driver} {
  set block [ord::get_db_block]
  set hop_master [[ord::get_db] findMaster $hop_driver]
  set side_master [[ord::get_db] findMaster $side_driver]
  if {$hop_master eq "NULL" || $side_master eq "NULL"} { error "hops: no cell $hop_driver or $side_driver" }

  # Lower row, row channel and band
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend lanes $inst }
  }
  set lower_bottom [lindex [lsort -integer [lmap inst $lanes {[$inst getBBox] yMin}]] 0]
  set lower_top [lindex [lsort -integer [lmap inst $lanes {[$inst getBBox] yMax}]] 0]
  set upper_bottom [lindex [lsort -integer [lmap inst $lanes {[$inst getBBox] yMin}]] end]
  set channel_rows {}
  set band_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $lower_top && [$box yMax] <= $upper_bottom} { lappend channel_rows $row }
    if {[$box yMax] <= $lower_bottom} { lappend band_rows [list [$box yMin] $row] }
  }
  # The row channel's middle row first, the band's highest rows first
  set middle [expr {($lower_top + $upper_bottom) / 2}]
  set channel_rows [lsort -integer -index 0 [lmap row $channel_rows {
    list [expr {abs([[$row getBBox] yMin] - $middle)}] $row
  }]]
  set channel_rows [lmap entry $channel_rows {lindex $entry 1}]
  set band_rows [lmap entry [lsort -integer -decreasing -index 0 $band_rows] {lindex $entry 1}]
  if {[llength $channel_rows] == 0 || [llength $band_rows] == 0} {
    error "hops: [llength $channel_rows] row channel rows, [llength $band_rows] band rows"
  }

  # Columns of the upper row, and the stretch of row channel above each
  # that lies outside the keep-outs at the column channels' mouths
  set upper {}
  foreach inst $lanes {
    if {[[$inst getBBox] yMin] == $upper_bottom} { lappend upper [$inst getBBox] }
  }
  set upper [lsort -integer -index 0 [lmap box $upper {list [$box xMin] [$box xMax]}]]
  # A hop within a gcell of a channel took the channel's M5 in place of M7
  # over the partition, so the stretch keeps 6 um from the column's west
  # edge as well.
  set mouth_west [ord::microns_to_dbu 12.0]
  set edge_margin [ord::microns_to_dbu 6.0]
  set spans {}
  foreach column $upper {
    lassign $column west east
    lappend spans [list [expr {$west + $edge_margin}] [expr {$east - $mouth_west}]]
  }

  # Each crossing net, with its driver, its upper pins and its lower pins
  set crossings {}
  foreach net_name [lower_row_crossings] {
    set net [$block findNet $net_name]
    if {[$net isDoNotTouch]} continue
    set driver ""
    set driver_above 0
    set above {}
    set below {}
    foreach pin [concat [$net getITerms] [$net getBTerms]] {
      set box [$pin getBBox]
      set is_above [expr {[$box yMin] >= $lower_top}]
      if {[string match *dbITerm* $pin]} {
        set output [$pin isOutputSignal]
      } else {
        set output [expr {[$pin getIoType] eq "INPUT"}]
      }
      if {$output} {
        set driver $pin
        set driver_above $is_above
      } elseif {$is_above} {
        lappend above $pin
      } else {
        lappend below $pin
      }
    }
    if {$driver eq ""} { error "hops: $net_name has no driver" }
    set upper_pins [expr {$driver_above ? [concat [list $driver] $above] : $above}]
    set sum_x 0
    foreach pin $upper_pins {
      set box [$pin getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    }
    set x [expr {$sum_x / [llength $upper_pins]}]
    set column 0
    foreach span $upper {
      if {$x >= [lindex $span 0]} { set column [lsearch -exact $upper $span] }
    }
    lappend crossings [list $column $x $net $driver_above $above $below]
  }

  # Neighbouring hops take turns over the row channel's rows and the band's
  # top 17 um, since at one row each the repeaters and their via stacks
  # filled the top of the band, where the detailed router then stalled.
  set channel_depth [llength [lsort -unique [lmap row $channel_rows {[$row getBBox] yMin}]]]
  set band_depth [expr {int(17.0 / 0.27)}]

  # The crossbar pins of a column all lie on its east edge, and hops stacked
  # there overflowed M7 and turned along M6 for up to 245 um. The hops of a
  # column keep the order of their pins and are spread evenly over it.
  set hops {}
  foreach column [lsort -unique [lmap entry $crossings {lindex $entry 0}]] {
    set members [lsort -integer -index 1 [lsearch -all -inline -index 0 $crossings $column]]
    lassign [lindex $spans $column] west east
    set step [expr {double($east - $west) / [llength $members]}]
    set index 0
    foreach entry $members {
      lassign $entry - - net driver_above above below
      set x [expr {int($west + ($index + 0.5) * $step)}]
      incr index

      # Upper repeater in the row channel, lower one in the band
      # The repeater at the driver's end drives the hop.
      set number [llength $hops]
      set upper_master [expr {$driver_above ? $hop_master : $side_master}]
      set lower_master [expr {$driver_above ? $side_master : $hop_master}]
      set upper_repeater [odb::dbInst_create $block $upper_master hop_upper_$number]
      set lower_repeater [odb::dbInst_create $block $lower_master hop_lower_$number]
      hop_place $upper_repeater [hop_row $channel_rows $x [expr {$index % $channel_depth}]] $x
      hop_place $lower_repeater [hop_row $band_rows $x [expr {$index % $band_depth}]] $x
      set hop [odb::dbNet_create $block hop_net_$number]
      set side [odb::dbNet_create $block hop_side_$number]

      # The far side of the hop from the driver moves to a net of its own.
      if {$driver_above} {
        set first $upper_repeater
        set second $lower_repeater
        set moved $below
      } else {
        set first $lower_repeater
        set second $upper_repeater
        set moved $above
      }
      [$first findITerm A] connect $net
      [$first findITerm Y] connect $hop
      [$second findITerm A] connect $hop
      [$second findITerm Y] connect $side
      foreach pin $moved {
        $pin disconnect
        $pin connect $side
      }
      lappend hops [$hop getName]
    }
  }
  puts "hops: [llength $hops] nets over the lower row cut at the row channel and the band"
  return $hops
}

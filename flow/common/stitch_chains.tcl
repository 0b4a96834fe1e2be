# ---------------------------------------------------------------------------
# stitch_chains.tcl : scan chains stitched by placement
# ---------------------------------------------------------------------------
# ASAP7's scan flop has QN only, so every flop inverts the shifted bit. A
# chain's parity is the count of flops and inverters on it, modulo two.

# ===========================================================================
# Clock source of a register
# ===========================================================================
# Walks from a clock pin back through buffers, inverters and clock gates to
# the port that drives it.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ===========================================================================
# Units of a chain
# ===========================================================================
# The stages of one synchronizer stay together in stage order, so that
# every stage but the last feeds only the next stage and no chain ends on
# a first stage. A unit is placed at its first flop.
proc scan_units {block dbu} {
  set units {}
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set clock [scan_clock_root [$inst findITerm CLK]]
    if {$clock eq ""} { error "scan: no clock port found for [$inst getName]" }
    if {[regexp {^(.*_sync)\.stage(\d+)} [$inst getName] -> group stage]} {
      dict set groups $group $stage [list $inst $clock]
      continue
    }
    lassign [$inst getLocation] x y
    lappend units [list $clock [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [list $inst]]
  }
  dict for {group stages} $groups {
    set members {}
    set clocks {}
    foreach stage [lsort -integer [dict keys $stages]] {
      lassign [dict get $stages $stage] inst clock
      lappend members $inst
      lappend clocks $clock
    }
    if {[llength [lsort -unique $clocks]] != 1} { error "scan: synchronizer $group spans clocks $clocks" }
    lassign [[lindex $members 0] getLocation] x y
    lappend units [list [lindex $clocks 0] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $members]
  }
  return $units
}

# ===========================================================================
# Order by location
# ===========================================================================
# Units are cut into vertical strips of equal flop count, one a chain. Each
# strip is walked as a U: up its west half and down its east half, in
# bands of band_height that alternate direction, so that a chain starts and
# ends near the south edge, where its scan ports are.
proc scan_weight {units} {
  set total 0
  foreach unit $units { incr total [llength [lindex $unit 3]] }
  return $total
}

proc scan_serpentine {units band_height upward} {
  set keyed {}
  foreach unit $units {
    lassign $unit clock x y
    set band [expr {int(floor($y / $band_height))}]
    if {!$upward} { set band [expr {-$band}] }
    set sweep [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $sweep $unit]
  }
  # lsort is stable, so the pass on the band keeps the sweep order
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc scan_split {units count} {
  set total [scan_weight $units]
  set parts {}
  set part {}
  set taken 0
  set index 1
  foreach unit $units {
    lappend part $unit
    incr taken [llength [lindex $unit 3]]
    if {$index < $count && $taken >= $index * $total / double($count)} {
      lappend parts $part
      set part {}
      incr index
    }
  }
  lappend parts $part
  return $parts
}

proc scan_order {units count band_height} {
  set by_x [lsort -real -index 1 $units]
  set chains {}
  foreach strip [scan_split $by_x $count] {
    lassign [scan_split $strip 2] west east
    lappend chains [concat [scan_serpentine $west $band_height 1] \
                           [scan_serpentine $east $band_height 0]]
  }
  return $chains
}

# ===========================================================================
# Connection
# ===========================================================================
proc scan_output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# Joins the last flop to a scan output port. A buffer or inverter already
# on the port stays as the port's driver, and its input moves to the chain;
# a tie cell that loses its last load is removed.
proc scan_join_output {block port_name net} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} { error "scan: no port $port_name" }
  set port_net [$port getNet]
  set inverted 0
  set driver ""
  if {$port_net ne "NULL"} {
    foreach pin [$port_net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
  }
  if {$driver ne "" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName] -> kind]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    if {$kind eq "INV"} { set inverted 1 }
  } else {
    set old $port_net
    $port disconnect
    $port connect $net
    if {$old ne "NULL" && ![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
      set old NULL
    }
  }
  if {$old ne "NULL"} {
    foreach pin [$old getITerms] {
      set inst [$pin getInst]
      if {[$pin isOutputSignal] && [regexp {^TIE} [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        break
      }
    }
  }
  return $inverted
}

# Ends a chain at a partition's scan input, given as INSTANCE/PIN. The pin
# leaves the port net that fed it, and buffers left without a load go too.
proc scan_join_pin {block name net} {
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} { error "scan: $name is not INSTANCE/PIN" }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "scan: no instance $inst_name" }
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL"} { error "scan: no pin $name" }
  set old [$pin getNet]
  $pin disconnect
  $pin connect $net
  while {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set loads 0
    set driver ""
    foreach term [$old getITerms] {
      if {[$term isOutputSignal]} { set driver $term } else { incr loads }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} break
    set buffer [$driver getInst]
    set next [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
    set old $next
  }
  return 0
}

# Starts a chain at a partition's scan output, given as INSTANCE/PIN. The
# pin gets a net of its own, and the repeaters that carried it to its port
# are removed, so that the port's net is left for the chain's last flop.
proc scan_start_pin {block name} {
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} { error "scan: $name is not INSTANCE/PIN" }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "scan: no instance $inst_name" }
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL"} { error "scan: no pin $name" }
  set old [$pin getNet]
  $pin disconnect
  set net [odb::dbNet_create $block "scan_from_[regsub -all {[^A-Za-z0-9]+} $name _]"]
  $pin connect $net
  while {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set loads [$old getITerms]
    set load_master [[[[lindex $loads 0] getInst] getMaster] getName]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB|INV)} $load_master]} {
      error "scan: $name drives more than a buffer chain to its port"
    }
    set buffer [[lindex $loads 0] getInst]
    set next [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
    set old $next
  }
  return $net
}

# Net at a chain's end: a port, or INSTANCE/PIN of a partition's scan input.
proc scan_end_net {block name} {
  if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "scan: no instance $inst_name" }
    return [[$inst findITerm $pin_name] getNet]
  }
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan: no port $name" }
  return [$port getNet]
}

# chains: list of {scan_in scan_out clock_port} in chain order. scan_out may
# name a partition's scan input as INSTANCE/PIN. Chains of
# one clock share its flops evenly. Returns one record a chain:
# {index scan_in scan_out clock length inversions first last names}.
proc stitch_chains {block chains {band_height 5.4}} {
  set dbu [$block getDbUnitsPerMicron]
  set units [scan_units $block $dbu]

  set by_clock {}
  foreach chain $chains {
    dict lappend by_clock [lindex $chain 2] $chain
  }
  set orders {}
  dict for {clock members} $by_clock {
    set own {}
    foreach unit $units {
      if {[lindex $unit 0] eq $clock} { lappend own $unit }
    }
    if {![llength $own]} { error "scan: no flops on clock $clock" }
    foreach chain $members order [scan_order $own [llength $members] $band_height] {
      dict set orders [lindex $chain 0] $order
    }
  }
  foreach unit $units {
    if {![dict exists $by_clock [lindex $unit 0]]} {
      error "scan: flops on clock [lindex $unit 0] belong to no chain"
    }
  }

  set records {}
  set index 0
  foreach chain $chains {
    lassign $chain in_name out_name clock
    if {[string match */* $in_name]} {
      set previous [scan_start_pin $block $in_name]
    } else {
      set port [$block findBTerm $in_name]
      if {$port eq "NULL"} { error "scan: no port $in_name" }
      set previous [$port getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block $in_name]
        $port connect $previous
      }
    }
    set names {}
    foreach unit [dict get $orders $in_name] {
      foreach inst [lindex $unit 3] {
        set scan_pin [$inst findITerm SI]
        $scan_pin disconnect
        $scan_pin connect $previous
        set previous [scan_output_net $block $inst]
        lappend names [$inst getName]
      }
    }
    if {[string match */* $out_name]} {
      set inverted [scan_join_pin $block $out_name $previous]
    } else {
      set inverted [scan_join_output $block $out_name $previous]
    }
    set length [llength $names]
    lappend records [list $index $in_name $out_name $clock $length [expr {$length + $inverted}] \
      [lindex $names 0] [lindex $names end] $names]
    incr index
  }
  return $records
}

# ===========================================================================
# Trace
# ===========================================================================
# Follows a chain back from its scan output port to its scan input port, so
# that the count and parity are those of the netlist as it stands after
# repair. Returns {length inversions names}, names from scan in to scan out.
proc trace_chain {block in_name out_name} {
  set net [scan_end_net $block $out_name]
  set names {}
  set inversions 0
  for {set steps 0} {$steps < 200000} {incr steps} {
    if {$net eq "NULL"} { error "scan: chain to $out_name is open" }
    foreach term [$net getBTerms] {
      if {[$term getName] eq $in_name} {
        return [list [llength $names] $inversions [lreverse $names]]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin; break }
    }
    if {$driver ne "" && "[[$driver getInst] getName]/[[$driver getMTerm] getName]" eq $in_name} {
      return [list [llength $names] $inversions [lreverse $names]]
    }
    if {$driver eq ""} { error "scan: net [$net getName] on chain to $out_name has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
      lappend names [$inst getName]
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: chain to $out_name passes $master [$inst getName]"
    }
  }
  error "scan: chain to $out_name does not end"
}

# ===========================================================================
# Scan enable tree
# ===========================================================================
# Replaces whatever buffers and inverters stand between the enable port
# and its loads by a tree built by location: leaf buffers drive the loads
# of one bin, and each level above drives up to fanout buffers of the
# level below, up to one root buffer at the port. The tree is kept as
# built: repair steps that buffer constant nets merged its leaves.
proc enable_tree_cluster {items bin size} {
  set bins {}
  foreach item $items {
    lassign $item x y
    dict lappend bins "[expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]" $item
  }
  set clusters {}
  dict for {key members} $bins {
    set members [lsort -real -index 0 $members]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
      lappend clusters [lrange $members $first [expr {$first + $size - 1}]]
    }
  }
  return $clusters
}

proc build_enable_tree {block port_name leaf_master node_master leaf_size fanout bin} {
  set dbu  [$block getDbUnitsPerMicron]
  set db   [ord::get_db]
  set root [[$block findBTerm $port_name] getNet]

  # Loads and old tree
  set loads {}
  set old {}
  set frontier [list [list $root 0]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net inverted
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
          lappend old $inst
          lappend next [list [[$inst findITerm Y] getNet] [expr {[string match *INV $kind] ? !$inverted : $inverted}]]
        } else {
          if {$inverted} { error "scan: [$inst getName] takes $port_name inverted" }
          lappend loads $pin
        }
      }
    }
    set frontier $next
  }
  foreach pin $loads {
    $pin disconnect
    $pin connect $root
  }
  foreach inst $old {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }

  # New tree, from the leaves up
  set items {}
  foreach pin $loads {
    set box [$pin getBBox]
    lappend items [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $pin]
  }
  set level 0
  set master [$db findMaster $leaf_master]
  set size $leaf_size
  set built {}
  while {[llength $items] > 1} {
    set above {}
    set index 0
    foreach cluster [enable_tree_cluster $items $bin $size] {
      set xs [lmap item $cluster { lindex $item 0 }]
      set ys [lmap item $cluster { lindex $item 1 }]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set name "scan_enable_${level}_$index"
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $net
      foreach item $cluster {
        set pin [lindex $item 2]
        $pin disconnect
        $pin connect $net
      }
      [$buffer findITerm A] connect $root
      lappend above [list $x $y [$buffer findITerm A]]
      lappend built $buffer
      incr index
    }
    set items $above
    set master [$db findMaster $node_master]
    set size $fanout
    set bin [expr {$bin * 2.0}]
    incr level
  }
  foreach buffer $built {
    $buffer setDoNotTouch 1
    [[$buffer findITerm Y] getNet] setDoNotTouch 1
  }
  return [list [llength $loads] [llength $old] [llength $built] $level]
}

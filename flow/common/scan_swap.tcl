# ---------------------------------------------------------------------------
# scan_swap.tcl : replace plain flops by ASAP7 scan flops
# ---------------------------------------------------------------------------
# DFFHQNxN becomes SDFHxN of the same drive and threshold flavor, under the
# same instance name. SE goes to the scan_en port. Until the chains are
# stitched, SI repeats D, so the flop holds the same function in either
# mode. Both cells have only QN, so no logic changes polarity.

# Instances whose names match a pattern of unscanned stay plain flops; every
# other flop must have a scan twin.
proc scan_swap {block scan_enable_port {unscanned {}}} {
  set db [ord::get_db]
  set enable_term [$block findBTerm $scan_enable_port]
  if {$enable_term eq "NULL"} { error "scan_swap: no port $scan_enable_port" }
  set enable_net [$enable_term getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_term connect $enable_net
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    if {$scan_master eq "NULL"} { error "scan_swap: no scan twin for $master_name" }

    set name  [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SI] connect [dict get $nets D]
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  set plain 0
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} continue
    set kept 0
    foreach pattern $unscanned {
      if {[string match $pattern [$inst getName]]} { set kept 1 }
    }
    if {!$kept} { incr plain }
  }
  if {$plain} { error "scan_swap: $plain flops or latches have no scan twin" }
  return $swapped
}

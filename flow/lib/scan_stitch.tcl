# Scan chain stitching

# Remove a net that drives nothing, and the tie or buffer cells behind it
# that then drive nothing either.
proc scan_prune_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set driver [$net getFirstOutput]
  set upstream {}
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^(TIEHI|TIELO|BUF|HB)} $master_name] } {
      return
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input_net $upstream {
    scan_prune_net $input_net
  }
}

# Net on a port, created if the port has none
proc scan_port_net { block name } {
  set term [$block findBTerm $name]
  if { $term == "NULL" } {
    utl::error FLW 50 "Scan port $name not found."
  }
  set net [$term getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# Order the SDFH flops by placement into balanced chains from in_prefix[i] to
# out_prefix[i]. Each chain is a stripe of the core from west to east, walked
# north to south in bands of four rows that alternate direction, and ends in a
# DLLx1 lockup latch. SDFH has only QN, so data inverts at every stage in shift.
proc scan_stitch { in_prefix out_prefix chains sync_pattern } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Collect the scan flops with their centres
  set flops {}
  foreach inst [$block getInsts] {
    if { [regexp {^SDFH} [[$inst getMaster] getName]] } {
      set box [$inst getBBox]
      lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] \
        [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  set count [llength $flops]
  if { $count < $chains } {
    utl::error FLW 51 "Only $count scan flops for $chains chains."
  }

  # Cut west to east into stripes of equal count
  set flops [lsort -integer -index 1 $flops]
  set top [lindex [lsort -integer -decreasing -index 2 $flops] 0 2]
  set band [expr { round(1.08 * $dbu) }]
  set base [expr { $count / $chains }]
  set extra [expr { $count % $chains }]
  set start 0
  set lengths {}
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set length [expr { $base + ($chain < $extra ? 1 : 0) }]
    set stripe [lrange $flops $start [expr { $start + $length - 1 }]]
    incr start $length
    lappend lengths $length

    # Walk the stripe north to south
    set keyed {}
    foreach flop $stripe {
      lassign $flop inst x y
      set row_band [expr { ($top - $y) / $band }]
      set along [expr { $row_band % 2 ? -$x : $x }]
      lappend keyed [list $inst $row_band $along]
    }
    set ordered {}
    foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend ordered [lindex $flop 0]
    }

    # Keep a synchroniser's first stage off the chain end
    set last [expr { [llength $ordered] - 1 }]
    for { set index $last } { $index >= 0 } { incr index -1 } {
      if { ![string match $sync_pattern [[lindex $ordered $index] getName]] } {
        break
      }
    }
    if { $index < 0 } {
      utl::error FLW 52 "Chain $chain holds only synchroniser first stages."
    }
    if { $index != $last } {
      set moved [lindex $ordered $index]
      set ordered [lreplace $ordered $index $index]
      lappend ordered $moved
    }

    # Stitch scan_in, the flops and the lockup latch
    set previous [scan_port_net $block "${in_prefix}\[$chain\]"]
    set position 0
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "scan_chain${chain}_$position"]
        $output connect $previous
      }
      incr position
    }

    set last_flop [lindex $ordered end]
    regexp {_(ASAP7_75t_[A-Z]+)$} [[$last_flop getMaster] getName] -> suffix
    set latch [odb::dbInst_create $block [$db findMaster DLLx1_$suffix] "scan_lockup_$chain"]
    $latch setLocation {*}[$last_flop getLocation]
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
    [$latch findITerm D] connect $previous

    # Take scan_out off its tie and drive it from the latch
    set out_term [$block findBTerm "${out_prefix}\[$chain\]"]
    if { $out_term == "NULL" } {
      utl::error FLW 53 "Scan port ${out_prefix}\[$chain\] not found."
    }
    set old_net [$out_term getNet]
    if { $old_net != "NULL" } {
      $out_term disconnect
      scan_prune_net $old_net
    }
    set out_name "${out_prefix}\[$chain\]"
    if { [$block findNet $out_name] != "NULL" } {
      set out_name "scan_chain${chain}_out"
    }
    set out_net [odb::dbNet_create $block $out_name]
    $out_term connect $out_net
    [$latch findITerm Q] connect $out_net
  }

  utl::info FLW 54 "Scan: $count flops in $chains chains of [lindex $lengths end] to [lindex $lengths 0], one lockup latch each."
}

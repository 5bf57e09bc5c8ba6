# Scan flop replacement

# Swap every DFFHQN flop for the SDFH of the same drive and Vt, with SE on the
# enable port. SI stays open until the chains are stitched after placement.
# Flops whose names match a pattern in keep stay plain.
proc scan_insert { enable_port { keep {} } } {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set enable_term [$block findBTerm $enable_port]
  if { $enable_term == "NULL" } {
    utl::error FLW 10 "Scan enable port $enable_port not found."
  }
  set enable_net [$enable_term getNet]
  if { $enable_net == "NULL" } {
    set enable_net [odb::dbNet_create $block $enable_port]
    $enable_term connect $enable_net
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix] } {
      continue
    }
    set kept 0
    foreach pattern $keep {
      if { [string match $pattern [$inst getName]] } {
        set kept 1
      }
    }
    if { $kept } {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    if { $scan_master == "NULL" } {
      utl::error FLW 11 "No scan twin SDFHx${drive}_$suffix for [$inst getName]."
    }

    # Note the connections, then rebuild the flop under the same name
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      if { $net != "NULL" } {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    if { $status != "NONE" } {
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }

  # Report what is left unscanned
  set plain 0
  foreach inst [$block getInsts] {
    if { [regexp {^DFF} [[$inst getMaster] getName]] } {
      incr plain
    }
  }
  utl::info FLW 12 "Scan: $swapped flops swapped to SDFH, $plain other flops left."
  return $swapped
}

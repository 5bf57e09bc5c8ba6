# Scan chain tracing

# Scan loads of a net, through buffers and the scan_out gate
proc scan_targets { net } {
  set found {}
  set queue [list $net]
  set seen {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    if { [lsearch -exact $seen $current] >= 0 } {
      continue
    }
    lappend seen $current
    foreach term [$current getBTerms] {
      if { [$term getIoType] == "OUTPUT" } {
        lappend found [list port $term]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^SDFH} $master] && $pin == "SI" } {
        lappend found [list flop $inst]
      } elseif { [regexp {^DLL} $master] && $pin == "D" } {
        lappend found [list latch $inst]
      } elseif { [[$inst getMaster] isBlock] && [string match scan_in* $pin] } {
        lappend found [list block $inst $pin]
      } elseif { [regexp {^(BUF|INV|HB)} $master] || [string match scan_out_gate_* [$inst getName]] } {
        set output [[$inst getFirstOutput] getNet]
        if { $output != "NULL" } {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

# Scan flops of the block
proc scan_flop_count { block } {
  set count 0
  foreach inst [$block getInsts] {
    if { [regexp {^SDFH} [[$inst getMaster] getName]] } {
      incr count
    }
  }
  return $count
}

# Scan loads of a net, leaving out output ports other than scan_out
proc scan_loads { net } {
  set loads {}
  foreach target [scan_targets $net] {
    if { [lindex $target 0] != "port" || [string match "$::setup(scan_out)*" [[lindex $target 1] getName]] } {
      lappend loads $target
    }
  }
  return $loads
}

# Loads of a net through buffers and inverters
proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        set loads [concat $loads [net_loads $output]]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Port that drives a net through buffers, if any
proc net_driver_port { net } {
  while { $net != "NULL" } {
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Why a net does not reach one flop's SI alone with SE on the scan enable,
# or nothing if it does
proc single_scan_load { net } {
  set loads [net_loads $net]
  if { [llength $loads] != 1 || [[lindex $loads 0] getMTerm] == "NULL"
       || [[[lindex $loads 0] getMTerm] getName] != "SI" } {
    return "reaches [llength $loads] loads, not one SI"
  }
  set flop [[lindex $loads 0] getInst]
  set enable [net_driver_port [[$flop findITerm SE] getNet]]
  if { $enable != $::setup(scan_enable) } {
    return "reaches [$flop getName], which takes SE from {$enable}, not $::setup(scan_enable)"
  }
  return ""
}

# Flow checks for CI

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures 0

proc fail { message } {
  global failures
  puts "ci: FAIL $message"
  incr failures
}

# Read the constraints, holding every warning as a failure
puts "ci: constraints $::env(SDC_FILE)"
sta::redirect_string_begin
set status [catch { read_sdc $::env(SDC_FILE) } message]
set warnings [sta::redirect_string_end]
if { $status } {
  fail "read_sdc stopped: $message"
}
foreach line [split $warnings "\n"] {
  if { [regexp {WARNING|ERROR} $line] } {
    fail "constraint: $line"
  }
}

# Look for unconstrained endpoints, unclocked registers and loops
puts "ci: check_setup"
sta::redirect_string_begin
check_setup -verbose
set findings [sta::redirect_string_end]
foreach line [split [string trim $findings] "\n"] {
  if { $line != "" } {
    fail "check_setup: $line"
  }
}

# Macros: placed, fixed, inside the core, clear of each other and of rows
puts "ci: macro legality"
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] == 0 } {
  fail "no macros in the design"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [lsearch -exact {FIRM FIXED LOCKED COVER} [$inst getPlacementStatus]] < 0 } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    if { $other == $inst } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
         [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax] } {
      fail "row [$row getName] runs under macro $name"
      break
    }
  }
}

# Legalise a copy in memory, so that the cells sit on their rails
puts "ci: detailed placement of the globally placed cells"
if { [catch { detailed_placement } message] } {
  fail "detailed_placement: $message"
}
if { [catch { check_placement -verbose } message] } {
  fail "check_placement: $message"
}

# Supplies: every supply pin on a net, and both grids connected
puts "ci: supply connections"
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      if { [incr open] <= 10 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if { $open > 10 } {
  fail "[expr { $open - 10 }] more supply pins are not connected"
}
foreach net {VDD VSS} {
  if { [$block findNet $net] == "NULL" } {
    fail "supply net $net is missing"
  } elseif { [catch { check_power_grid -net $net } message] } {
    fail "check_power_grid $net: $message"
  }
}

if { $failures > 0 } {
  puts "ci: $failures failures"
  exit 1
}
puts "ci: PASS"

# Flat timing session

set level $env(FLAT_LEVEL)
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set session $env(FLAT_SESSION)
set started [clock milliseconds]
set summary [open $session/summary.tsv w]

proc note {text} {
  puts "flat_timing: $::mode/$::corner: $text"
}

proc record {key args} {
  puts $::summary [join [list $key {*}$args] \t]
  flush $::summary
}

proc lap {step} {
  record elapsed_s $step [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Read the cells and memories
# The kit's SIMPLE libraries put timing groups on some output pins, which OpenSTA warns about and skips.
# The link warning for a cell without a view is replaced by the check after linking.
note "reading Liberty"
suppress_msg 1212 198 199
foreach library $env(FLAT_LIBERTY) {
  read_liberty $library
}
lap liberty

# Check the units
# The SDC is written in ps and fF, so the first library must set exactly those units.
with_output_to_variable units { report_units }
if {![regexp {(^|\n)\s*time 1ps\n} $units] || ![regexp {\n\s*capacitance 1fF\n} $units]} {
  error "units are not ps and fF: $units"
}

# Link the netlists
note "linking $level"
foreach netlist $env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $level

# Check that every cell has a Liberty view
# Taps, fillers and decaps are physical only and link as empty boxes, which is harmless since they
# have no signal pins. Any other cell without a view is an error, so the link warning is replaced
# by this check.
set physical 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  set reference [get_property $cell ref_name]
  if {![info exists viewed($reference)]} {
    set viewed($reference) [llength [get_lib_cells -quiet */$reference]]
  }
  if {$viewed($reference)} {
    continue
  }
  if {![regexp {^(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_[LRS]+$} $reference]} {
    error "no Liberty view for cell $reference ([get_full_name $cell])"
  }
  incr physical
}
record physical_only_cells $physical
lap link

# Read the parasitics
# The top's SPEF must come before the banks'. Read the other way round, OpenSTA drops the nets
# that cross a bank's boundary: each one is left partly annotated and timed without its wire.
if {$env(FLAT_SPEF) ne ""} {
  note "reading [file tail $env(FLAT_SPEF)]"
  read_spef $env(FLAT_SPEF)
}
if {$level eq "coucal_pcl"} {
  set banks [get_cells -quiet -filter "ref_name == probe_bank" *]
  if {![llength $banks]} {
    error "no probe_bank instance in coucal_pcl"
  }
  foreach bank $banks {
    note "reading the bank's [file tail $env(FLAT_BANK_SPEF)] for [get_full_name $bank]"
    read_spef -path [get_full_name $bank] $env(FLAT_BANK_SPEF)
    record bank [get_full_name $bank]
  }
}
lap spef

# Registers of the level itself
# Sign-off reads the level with its partitions and memories as blocks, so only these registers
# set its mean clock arrival.
set partitions {}
if {$level eq "coucal_pcl"} {
  set partitions [lmap bank $banks {get_full_name $bank}]
}
proc own_register {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    return 0
  }
  foreach partition $::partitions {
    if {[string match $partition/* [get_full_name $cell]]} {
      return 0
    }
  }
  return 1
}

# Count the port budgets from the same registers as sign-off
# The SDC sources the sign-off helper, whose at_mean_arrival takes the register nearest the mean
# clock arrival. Read flat, the banks' flops moved that mean at the top and put the budgets of
# result_ready 8.7 ps later than in sign-off (runs/top-finish). Each time the helper is sourced,
# its list of register latencies is therefore cut to the level's own registers.
proc own_latencies {command code result operation} {
  if {[file tail [lindex $command end]] ne "sdc.tcl" || [info commands ::clock_arrival::latencies] eq ""} {
    return
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set own {}
    dict for {clock pins} [all_latencies $skip] {
      dict for {pin corners} $pins {
        if {[::own_register $pin]} {
          dict set own $clock $pin $corners
        }
      }
    }
    return $own
  }
  incr ::own_latency_reads
}
set own_latency_reads 0
trace add execution source leave own_latencies

# Read the constraints
# The port budgets in the SDC count from the mean clock arrival, which the helper it sources only
# measures once clock_tree_built is set. It then propagates the clocks itself.
note "reading [file tail $env(FLAT_SDC)]"
set clock_tree_built 1
read_sdc $env(FLAT_SDC)
set propagated 0
foreach clock [all_clocks] {
  if {[get_property $clock is_propagated]} {
    incr propagated
  }
}
record sdc_propagated_clocks $propagated [llength [all_clocks]]
set_propagated_clock [all_clocks]
trace remove execution source leave own_latencies
if {$own_latency_reads == 0} {
  error "the SDC did not source the sign-off helper, so the port budgets' registers are unknown"
}
record own_latency_reads $own_latency_reads
foreach name [array names ::clock_arrival::chosen] {
  lassign [split $name ,] clock pin
  note "port budgets of $clock count from $pin"
  record budget_reference $clock $pin
}
lap sdc

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories twice as much
# Their Liberty is a typical view only, read at both corners. The top's SDC names only its own
# memory, so the banks' memories get their derate here alone.
set memories [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Count the drivers without parasitics
# A driver with nothing on its net (a clock tree's dummy load) needs none and is left out. A partly
# annotated driver is listed with its missing loads below it, indented once more.
note "checking parasitic annotation"
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set report [open $session/annotation.rpt w]
puts -nonewline $report $annotation
close $report
set unannotated 0
set partial 0
set section ""
foreach line [split [string trimright $annotation \n] \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    continue
  }
  if {$section eq "partially unannotated" && [regexp {^ ( )?\S+$} $line -> load]} {
    if {$load eq ""} {
      incr partial
    }
    continue
  }
  if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq "" || [llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
      incr unannotated
    }
    continue
  }
  error "unparsed line in report_parasitic_annotation: '$line'"
}
set drivers [expr {[llength [get_pins -hierarchical -quiet -filter "direction == output && is_hierarchical == 0" *]] + [llength [all_inputs]]}]
record annotation $drivers $unannotated $partial
lap annotation

# Check that every register is clocked and every endpoint constrained
note "checking constraints"
with_output_to_variable checks { check_setup -verbose -no_clock -unconstrained_endpoints }
set report [open $session/checks.rpt w]
puts -nonewline $report $checks
close $report
set counts [dict create unclocked 0 unconstrained 0]
set section ""
set unconstrained {}
foreach line [split [string trimright $checks \n] \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
    dict set counts unclocked $count
    set section unclocked
  } elseif {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    dict set counts unconstrained $count
    set section unconstrained
  } elseif {$section ne "" && [regexp {^  (\S+)$} $line -> name]} {
    if {$section eq "unconstrained"} {
      lappend unconstrained $name
    }
  } else {
    error "unparsed line in check_setup: '$line'"
  }
}
if {[llength $unconstrained] != [dict get $counts unconstrained]} {
  error "check_setup listed [llength $unconstrained] of [dict get $counts unconstrained] unconstrained endpoints"
}
record unclocked_register_pins [dict get $counts unclocked]

# Allow the reset synchronisers' first stages
# rst_n and s_axi_aresetn are asynchronous, so their paths into these registers are bounded by
# set_max_delay and false-pathed for hold on purpose, which leaves the endpoints unconstrained for
# OpenSTA. Each one must still show its max-delay check.
set allowed_endpoints {u_reset.u_core_sync.stage1*/D u_reset.u_axi_sync.stage1*/D}
set others 0
set report [open $session/allowed.rpt w]

# Allow scan inputs reached only across a bank's scan ports
# The functional modes drop every path through the banks' scan inputs and outputs, since each
# ends on one scan input whose SE is held low, and OpenSTA then lists that endpoint as
# unconstrained. Such an endpoint at the top is reached only from inside the banks, and one inside
# a bank only from outside it.
proc bank_scan_only {name} {
  set starts [get_fanin -to [get_pins $name] -startpoints_only -only_cells -flat]
  if {[llength $starts] == 0} {
    return 0
  }
  set home ""
  foreach partition $::partitions {
    if {[string match $partition/* $name]} {
      set home $partition
    }
  }
  foreach cell $starts {
    set start [get_full_name $cell]
    if {$home eq "" && ![string match u_bank* $start]} {
      return 0
    }
    if {$home ne "" && [string match $home/* $start]} {
      return 0
    }
  }
  return 1
}
set excepted 0
set excepted_report [open $session/excepted.rpt w]
foreach name $unconstrained {
  set allowed 0
  foreach pattern $allowed_endpoints {
    if {[string match $pattern $name]} {
      set allowed 1
    }
  }
  if {!$allowed} {
    if {[string match */SI $name] && [bank_scan_only $name]} {
      puts $excepted_report $name
      incr excepted
      continue
    }
    incr others
    continue
  }
  with_output_to_variable path [list report_checks -path_delay max -to $name -format full -digits 3]
  puts -nonewline $report $path
  if {[regexp {\n\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+max_delay\n} $path -> bound]} {
    record allowed_endpoint $name $bound
  } else {
    record allowed_endpoint $name none
  }
}
close $report
close $excepted_report
record excepted_endpoints $excepted
record unconstrained_endpoints $others

# Report the worst slack and total negative slack
# with_output_to_variable runs its body in its own scope and hides its errors, so the body is
# substituted here and the output parsed strictly.
note "timing"
foreach {side check} {max setup min hold} {
  with_output_to_variable slack "report_worst_slack -$side -digits 3; report_tns -$side -digits 3"
  if {![regexp "^worst slack $side (-?\\d+\\.\\d+)\ntns $side (-?\\d+\\.\\d+)\n?$" $slack -> worst total]} {
    error "unparsed $check slack report: '$slack'"
  }
  record ${check}_wns_ps $worst
  record ${check}_tns_ps $total
}
lap timing

# Write the worst paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 2 > $session/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 2 > $session/hold.rpt

# Time scan_en in shift
# Each check's slack bounds the time from a shift edge to the next capture edge (setup) and how
# early scan_en may rise after a capture edge (hold).
if {$mode eq "shift"} {
  note "timing scan_en"
  foreach {side check} {max setup min hold} {
    set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $side] 0]
    if {$path eq ""} {
      error "no $check path from scan_en"
    }
    record scan_en $check [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
    report_checks -from [get_ports scan_en] -path_delay $side -format full_clock_expanded -digits 3 \
      > $session/scan_en_$check.rpt
  }
}

# Measure the port registers' clock arrival
# A register's arrival is taken midway between its early and late arrival, at the edge that
# clocks it, less that edge's time in the waveform.
proc active_edge {cell} {
  upvar #0 active_edges known
  if {![info exists known($cell)]} {
    with_output_to_variable text "report_lib_cell $cell"
    if {![regexp {\n\s*Reg Clk to Q\n\s*([\^v]) -> } $text -> mark]} {
      error "no clock-to-output arc in $cell"
    }
    set known($cell) [expr {$mark eq "^" ? "rise" : "fall"}]
  }
  return $known($cell)
}

proc arrival {pin offset} {
  set edge [active_edge [get_property [get_cells -of_objects $pin] ref_name]]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  set number {^-?\d+(\.\d*)?([eE][-+]?\d+)?$}
  if {![regexp $number $early] || ![regexp $number $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0 - $offset}]
}

if {$mode eq "func"} {
  note "measuring port register skew"
  set data_ports [dict get {
    probe_bank {probe_* resp_* cfg_*}
    coucal_pcl {key_* result_* s_axi_*}
  } $level]
  set inputs {}
  foreach port [get_ports -filter "direction == input" $data_ports] {
    if {[get_full_name $port] ni {s_axi_aclk s_axi_aresetn}} {
      lappend inputs $port
    }
  }
  set outputs [get_ports -filter "direction == output" $data_ports]
  set port_cells [concat \
    [get_fanout -from $inputs -flat -endpoints_only -only_cells -trace_arcs enabled] \
    [get_fanin -to $outputs -flat -startpoints_only -only_cells -trace_arcs enabled]]
  set port_registers {}
  foreach cell $port_cells {
    dict set port_registers [get_full_name $cell] 1
  }

  set report [open $session/port_skew.rpt w]
  puts $report "Port register clock arrival, $level, $mode, $corner (ps)"
  puts $report "Data ports: [llength $inputs] inputs, [llength $outputs] outputs ($data_ports)"
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    set period [get_property $clock period]
    set arrivals {}
    set fall [sta::time_sta_ui [$clock time fall]]
    foreach {edge offset} [list -rise_clock 0 -fall_clock $fall] {
      foreach pin [all_registers $edge $clock -edge_triggered -clock_pins] {
        if {![own_register $pin]} {
          continue
        }
        set register [get_full_name [get_cells -of_objects $pin]]
        dict set arrivals $register [arrival $pin $offset]
      }
    }
    set checked [dict filter $arrivals script {register time} { dict exists $port_registers $register }]
    if {![dict size $checked]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set limit [expr {0.05 * $period}]
    set deviations {}
    dict for {register time} $checked {
      lappend deviations [list $register $time [expr {abs($time - $mean)}]]
    }
    set deviations [lsort -real -decreasing -index 2 $deviations]
    lassign [lindex $deviations 0] worst_register worst_time worst
    set over 0
    foreach item $deviations {
      if {[lindex $item 2] > $limit} {
        incr over
      }
    }
    record skew $name [format %.2f $worst] [format %.3f $limit] [format %.2f $mean] \
      [dict size $arrivals] [dict size $checked] $over $worst_register
    puts $report "\nClock $name: period [format %.2f $period], mean of [dict size $arrivals] registers [format %.2f $mean], limit [format %.3f $limit]"
    puts $report "[dict size $checked] port registers, $over over the limit; the worst 20:"
    foreach item [lrange $deviations 0 19] {
      lassign $item register time deviation
      puts $report [format "  %9.2f %9.2f  %s" $time $deviation $register]
    }
  }
  close $report
  lap skew
}

record complete 1
close $summary
note "done"

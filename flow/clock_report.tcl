source flow/setup.tcl

set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set design [expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : "$build/6_final.odb"}]
set report_file [expr {[info exists ::env(FLOW_REPORT)] ? $::env(FLOW_REPORT) : "$build/clock_$mode.txt"}]

# port registers stand within this share of the period of the mean arrival, or the floor in ps
set port_share [expr {[info exists ::env(FLOW_PORT_SHARE)] ? $::env(FLOW_PORT_SHARE) : 0.05}]
set port_floor 30.0

if {[file extension $design] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach master $memory_masters {
    read_lef $platform/lef/$master.lef
  }
  read_def $design
} else {
  read_db $design
}
source flow/corners.tcl
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc

# extracted parasitics where given, else estimates from the placement
if {[info exists ::env(FLOW_SPEF)]} {
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(FLOW_SPEF)
  }
  set parasitics "extracted ($::env(FLOW_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Each sink is traced up through buffers, inverters and gates to a clock mux or a port. The branch
# follows from the root gate on the way, the mux or the port.
proc trace_branch {pin} {
  set gates {}
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return [list none $gates]
    }
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver $candidate
    }
    if {$driver eq ""} {
      set port [get_ports -quiet -of_objects $net]
      return [list [expr {$port eq "" ? "none" : [get_full_name $port]}] $gates]
    }
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[regexp {u_clock_ctrl\.u_(\w+)_mux\.u_mux$} $name -> mux]} {
      return [list ${mux}_mux $gates]
    }
    if {[string match ICG* $master]} {
      lappend gates $name
      set pin [get_pins $name/CLK]
    } elseif {[llength [get_pins -quiet $name/A]] == 1} {
      set pin [get_pins $name/A]
    } else {
      error "clock path of [get_full_name $pin] passes $name ($master), which is no buffer, inverter or gate"
    }
  }
}

proc branch_name {root gates} {
  foreach {pattern branch} {*u_front_gate* front *u_filter_gate* filter *u_transform_gate* transform
                            *u_rotator_gate* rotator *u_transpose_gate* transpose *u_back_gate* back *u_bist_gate* bist} {
    if {[lsearch -glob $gates $pattern] >= 0} {
      return $branch
    }
  }
  switch $root {
    core_mux {return always-on}
    ring_mux {return ring}
    tck {return tck}
    core_clk {return capture}
  }
  return "other ($root)"
}

# latency of the rising edge at a pin, midway between early and late, for each corner
proc latency {pin clock} {
  set found {}
  foreach corner {SS FF} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      dict set found $corner [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

proc summary {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $values 0] $mean [lindex $values end]]
}

set out [open $report_file w]
puts $out "mode $mode, design $design, parasitics $parasitics"
set failures {}

# registers on port paths, found as sign-off finds them
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_sources} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach end [find_timing_paths -from $data_inputs -group_path_count 100000 -endpoint_path_count 1] {
  if {![$end is_path_delay] && [$end is_check]} {
    dict set port_registers [get_full_name [[$end target_clk_path] pin]] 1
  }
}
set timed_outputs {}
foreach end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  if {[$end is_output_delay]} {
    lappend timed_outputs [$end pin]
  }
}
if {[llength $timed_outputs]} {
  foreach pin [get_fanin -to $timed_outputs -flat -startpoints_only] {
    if {![$pin is_top_level_port]} {
      dict set port_registers [get_full_name $pin] 1
    }
  }
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set bar [expr {max($port_share * $period, $port_floor)}]

  # register sinks as sign-off counts them: rising edge, no memory, no clock gate
  set registers {}
  set memories {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set times [latency $pin $clock_name]
    if {![dict size $times]} {
      continue
    }
    if {$master in $memory_masters} {
      lappend memories [get_full_name $pin] $times
    } else {
      lappend registers [get_full_name $pin] $times
    }
  }
  if {![llength $registers]} {
    puts $out "\n$clock_name: no register is clocked in this mode"
    continue
  }

  puts $out "\n$clock_name, period [format %g $period] ps, port registers within [format %.1f $bar] ps of the mean"
  puts $out [format "%-22s %6s %4s %9s %9s %9s %9s" branch sinks corner first mean last spread]

  # by branch, with the memories apart
  set branches {}
  foreach {pin times} $registers {
    lassign [trace_branch [get_pins $pin]] root gates
    dict lappend branches [branch_name $root $gates] $times
  }
  foreach {pin times} $memories {
    lassign [trace_branch [get_pins $pin]] root gates
    dict lappend branches "memories ([branch_name $root $gates])" $times
  }
  foreach branch [lsort [dict keys $branches]] {
    set entries [dict get $branches $branch]
    foreach corner {SS FF} {
      lassign [summary [lmap times $entries {dict get $times $corner}]] first mean last
      puts $out [format "%-22s %6d %4s %9.1f %9.1f %9.1f %9.1f" $branch [llength $entries] $corner $first $mean $last [expr {$last - $first}]]
    }
  }

  # skew of all registers, and the port registers against their mean
  foreach corner {SS FF} {
    set all {}
    foreach {pin times} $registers {
      dict set all $pin [dict get $times $corner]
    }
    lassign [summary [dict values $all]] first mean last
    puts $out [format "%-22s %6d %4s %9.1f %9.1f %9.1f %9.1f" "all registers" [dict size $all] $corner $first $mean $last [expr {$last - $first}]]
    set worst 0.0
    set worst_pin ""
    set count 0
    set over 0
    dict for {pin time} $all {
      if {![dict exists $port_registers $pin]} {
        continue
      }
      incr count
      set off [expr {abs($time - $mean)}]
      if {$off > $bar} {
        incr over
      }
      if {$off >= $worst} {
        set worst $off
        set worst_pin $pin
      }
    }
    if {$count} {
      puts $out [format "port registers %d at %s: worst %.1f ps from the mean (%s at %.1f), %d over %.1f" \
        $count $corner $worst $worst_pin [dict get $all $worst_pin] $over $bar]
      if {$over} {
        lappend failures "$clock_name at $corner: $over of $count port registers lie over [format %.1f $bar] ps from the mean, worst $worst_pin by [format %.1f $worst] ps"
      }
    }
  }
}

puts $out ""
if {[llength $failures]} {
  puts $out "FAIL"
  puts $out [join $failures "\n"]
} else {
  puts $out "PASS"
}
close $out
if {[llength $failures]} {
  error "clock report: [join $failures {; }]"
}

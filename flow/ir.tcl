source flow/setup.tcl

read_db $build/3_place.odb
source flow/libraries.tcl
source flow/rc.tcl
read_sdc $sdc_dir/func.sdc
source flow/bumps.tcl

set supply 0.7
set limit_pct 2.4

# memory loads from the limits of the specification, in mW
set limits [open signoff/dassie_corr.limits.toml]
set section ""
set memory_power {}
while {[gets $limits line] >= 0} {
  if {[regexp {^\[(.*)\]} $line -> section]} {
    continue
  }
  if {$section eq "power.macro_mw" && [regexp {^(\w+)\s*=\s*([\d.]+)} $line -> master value]} {
    dict set memory_power $master $value
  }
}
close $limits

foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $memory_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $memory_power $master] * 1e-3}]
  }
}

# full load: every net toggles in a fifth of the cycles, as the datapath does with continuous input
set_power_activity -global -activity 0.2
estimate_parasitics -placement
report_power > $build/ir_power.txt

# Before the tree each clock root drives every sink alone. The tree will spread that power, so the
# roots count for nothing here, and the clock's share is given in the power report.
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[sta::is_clock $pin]} {
    set_pdnsim_inst_power -inst [get_full_name [$pin instance]] -power 0.0
  }
}

# the same feed points for sign-off: along the M9 straps of the pad's rail under each pad
set m9_layer [[ord::get_db_tech] findLayer M9]
set points [open $build/power_sources.toml w]
puts $points "\[power\]"
foreach rail {VDD VSS} {
  set shapes {}
  foreach swire [[[ord::get_db_block] findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9_layer} {
        lappend shapes [$box xMin] [$box xMax] [$box yMin] [$box yMax]
      }
    }
  }
  set entries {}
  foreach bump $bumps {
    lassign $bump x y net
    if {$net ne $rail} {
      continue
    }
    set straps {}
    set pad [lmap value [list [expr {$x - $bump_pad / 2}] [expr {$y - $bump_pad / 2}] \
      [expr {$x + $bump_pad / 2}] [expr {$y + $bump_pad / 2}]] {expr {$value * $dbu}}]
    foreach {left right low high} $shapes {
      if {$left >= [lindex $pad 0] && $right <= [lindex $pad 2] && $low <= [lindex $pad 1] && $high >= [lindex $pad 3]} {
        lappend straps [expr {($left + $right) / 2.0 / $dbu}]
      }
    }
    if {[llength [lsort -unique $straps]] < 2} {
      error "the $rail pad at $x $y has [llength $straps] M9 straps of its rail under it"
    }
    foreach strap [lsort -real -unique $straps] {
      foreach dy {-6.0 0.0 6.0} {
        lappend entries [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
        dict lappend feed_points $rail $strap [expr {$y + $dy}]
      }
    }
  }
  puts $points "sources.$rail = \[\n  [join $entries ",\n  "],\n\]"
}
close $points

# Sign-off's drop check gives every layer and cut a sheet resistance of its own (ohm per square) and
# feeds each rail at 1.5 um points along the M9 straps under its pads, where the flow's estimate uses
# the platform's wire values and whole pads. FLOW_DROP_MODEL = signoff analyses the placement that way,
# to choose a grid or a bump's rail before routing.
set drop_model [expr {[info exists ::env(FLOW_DROP_MODEL)] ? $::env(FLOW_DROP_MODEL) : "flow"}]
if {$drop_model ni {flow signoff}} {
  error "ir: FLOW_DROP_MODEL is $drop_model, not flow or signoff"
}
if {$drop_model eq "signoff"} {
  set sheet_resistance {
    M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
  }
  dict for {layer ohms} $sheet_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set point_half [expr {int(0.75 * $dbu)}]
  foreach rail {VDD VSS} {
    set net [[ord::get_db_block] findNet $rail]
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
      set port [odb::dbBTerm_create $net ${rail}_feed]
    }
    set pin [odb::dbBPin_create $port]
    foreach {strap y} [dict get $feed_points $rail] {
      set x [expr {int(round($strap * $dbu))}]
      set y [expr {int(round($y * $dbu))}]
      odb::dbBox_create $pin $m9_layer [expr {$x - $point_half}] [expr {$y - $point_half}] \
        [expr {$x + $point_half}] [expr {$y + $point_half}]
    }
    $pin setPlacementStatus FIRM
  }
}

set summary [open $build/ir_drop.txt w]
foreach rail {VDD VSS} {
  set sources $build/bumps_$rail.csv
  set file [open $sources w]
  foreach bump $bumps {
    lassign $bump x y net
    if {$net eq $rail} {
      puts $file "$x,$y,$bump_pad,[expr {$rail eq "VDD" ? $supply : 0.0}]"
    }
  }
  close $file
  set_pdnsim_net_voltage -net $rail -voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
  with_output_to_variable result {
    if {$drop_model eq "signoff"} {
      analyze_power_grid -net $rail -voltage_file $build/ir_$rail.csv
    } else {
      analyze_power_grid -net $rail -vsrc $sources -voltage_file $build/ir_$rail.csv
    }
  }
  puts $result
  puts $summary $result
}
close $summary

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
      }
    }
  }
  puts $points "sources.$rail = \[\n  [join $entries ",\n  "],\n\]"
}
close $points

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
    analyze_power_grid -net $rail -vsrc $sources -voltage_file $build/ir_$rail.csv
  }
  puts $result
  puts $summary $result
}
close $summary

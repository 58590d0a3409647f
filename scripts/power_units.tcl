# power of every instance of one run at the typical corner, with its group
source flow/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $memory_masters {
  read_lef $platform/lef/$master.lef
}
source flow/libraries.tcl
source flow/rc.tcl

read_def $::env(POWER_DEF)
read_sdc $sdc_dir/func.sdc
# placement estimate for a stage before routing, as the power check does
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "spef $::env(POWER_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation

set corner [sta::cmd_corner]
set result [open $::env(POWER_RESULT) w]
puts $result "def $::env(POWER_DEF)"
puts $result "activity $::env(POWER_ACTIVITY)"
puts $result "parasitics $parasitics"

# group totals, for the sum check downstream
set groups {total sequential combinational clock macro pad}
set values [sta::design_power $corner]
for {set k 0} {$k < [llength $groups]} {incr k} {
  puts $result "group [lindex $groups $k] [join [lrange $values [expr {4 * $k}] [expr {4 * $k + 3}]] " "]"
}

set registers [dict create]
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}

# the group follows design_power: macros, then cells whose every output is a clock, then registers
foreach inst [get_cells *] {
  set cell [sta::Instance_liberty_cell $inst]
  if {$cell eq "NULL" || $cell eq ""} {
    continue
  }
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  set power [sta::instance_power $inst $corner]
  if {[string match fakeram* $master]} {
    set group macro
  } else {
    set outputs 0
    set clocks 0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      incr outputs
      if {[sta::is_clock $pin]} {
        incr clocks
      }
    }
    if {$outputs > 0 && $clocks == $outputs} {
      set group clock
    } elseif {[dict exists $registers $name]} {
      set group sequential
    } else {
      set group combinational
    }
  }
  puts $result "inst $name $master $group [join [lrange $power 0 2] " "]"
}
close $result

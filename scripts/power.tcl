# power of one run at the typical corner, from its switching activity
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

# placement estimate until the routed design has its own parasitics
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "spef $::env(POWER_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation

# design_power gives internal, switching, leakage and total for each group in turn
set groups {total sequential combinational clock macro pad}
set values [sta::design_power [sta::cmd_corner]]
set result [open $::env(POWER_RESULT) w]
puts $result "def $::env(POWER_DEF)"
puts $result "activity $::env(POWER_ACTIVITY)"
puts $result "parasitics $parasitics"
puts $result "group internal_w switching_w leakage_w total_w"
for {set k 0} {$k < [llength $groups]} {incr k} {
  puts $result "[lindex $groups $k] [join [lrange $values [expr {4 * $k}] [expr {4 * $k + 3}]] " "]"
}
close $result
report_power

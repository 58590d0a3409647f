source flow/setup.tcl
source flow/stage.tcl
source flow/wires.tcl

set design $::env(FLOW_HELD_DEF)
set report_file [expr {[info exists ::env(FLOW_REPORT)] ? $::env(FLOW_REPORT) : "$build/held_check.txt"}]
set drc_report [file rootname $report_file]_drc.rpt

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $memory_masters {
  read_lef $platform/lef/$master.lef
}
read_def $design
set block [ord::get_db_block]

# the router's rules over the whole die
set started [clock milliseconds]
file delete -force $drc_report
drt::check_drc -output_file $drc_report
set markers [count_markers $drc_report]
set checked [expr {([clock milliseconds] - $started) / 1000.0}]

set faults {}
if {$markers} {
  lappend faults "$markers rule markers in $drc_report"
}
set count 0
set list [open $::env(FLOW_CHANGED_NETS)]
while {[gets $list line] >= 0} {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend faults "$name: not in $design"
    continue
  }
  foreach fault [net_opens $net] {
    lappend faults "$name: $fault"
  }
  incr count
}
close $list

set report [open $report_file w]
puts $report "design: $design"
puts $report "rule markers: $markers ($checked s)"
puts $report "changed nets checked for opens: $count"
foreach fault $faults {
  puts $report "fault: $fault"
}
close $report

if {[llength $faults]} {
  foreach fault $faults {
    puts "held check: $fault"
  }
  error "held check: [llength $faults] faults, see $report_file"
}
puts "held check: no rule markers, $count changed nets without opens"

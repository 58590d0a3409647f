source flow/setup.tcl
source flow/checks.tcl

# setup and hold at the data pins that a metal-only change rewires, in one mode, at both corners
set mode $::env(FLOW_MODE)
read_db $build/6_final.odb
source flow/corners.tcl
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_final.spef
}

# the registers' data pins, from the change's points file
set pins {}
set listing [open $::env(FLOW_POINTS)]
while {[gets $listing line] >= 0} {
  lassign [split $line "\t"] way port kind where
  if {$way eq "output" && $kind eq "pin"} {
    lappend pins [string map {[ \\[ ] \\]} [join $where /]]
  }
}
close $listing

set out [open $build/patch_slack_$mode.txt w]
foreach pin $pins {
  set row [list [string map {\\ ""} $pin]]
  foreach {corner side} {SS max FF min} {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay $side -scene $corner]
    if {![llength $paths]} {
      lappend row untimed
    } else {
      lappend row [format %.1f [get_property [lindex $paths 0] slack]]
    }
  }
  puts $out [join $row "\t"]
}
close $out

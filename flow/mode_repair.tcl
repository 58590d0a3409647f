source flow/setup.tcl
source flow/stage.tcl

# Repair in a mode other than func. The memory test paths are timed in mbist only. In shift and capture
# the ring, the TAP and the core share one clock, so paths that are crossings in func are timed, and
# capture holds the ring ports to 45% of the core period.
set mode $::env(FLOW_MODE)
set stage $::env(FLOW_STAGE)
read_db $build/$::env(FLOW_IN).odb
source flow/corners.tcl
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# Setup is repaired only where this mode misses it. With slack to spare the repair also trades speed
# for area, and in shift, at the period of tck, it would undo the func repair.
proc repair_mode {hold_margin} {
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0
  }
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
}

set hold_margin 5
if {$stage eq "cts"} {
  estimate_parasitics -placement
  report_stage_timing $build/${stage}_${mode}_before_repair.txt
  repair_mode $hold_margin
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
  report_stage_timing $build/${stage}_${mode}_before_repair.txt
  global_route -start_incremental
  repair_mode $hold_margin
  global_route -end_incremental
  estimate_parasitics -global_routing
}
check_placement

report_stage_timing $build/${stage}_${mode}_timing.txt
write_db $build/$::env(FLOW_OUT).odb

source flow/setup.tcl
source flow/stage.tcl

read_db $build/4_cts.odb
source flow/corners.tcl
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc

# the platform's derating of every routing layer
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# the router writes no report when nothing overflows, so an old one must not stay
file delete -force $build/congestion.rpt $build/congestion_repaired.rpt
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $build/grt_before_repair.txt

# repair on the routes, then route the changed nets again
set hold_margin 5
# the compact layout keeps a share of each slew limit in hand (FLOW_SLEW_MARGIN, in percent), because its
# scan enable tree met the limit on the estimate and missed it by 3% once extracted (compact3)
set design_margins {}
if {[info exists ::env(FLOW_SLEW_MARGIN)]} {
  set design_margins [list -slew_margin $::env(FLOW_SLEW_MARGIN)]
}
global_route -start_incremental
repair_design {*}$design_margins
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repaired.rpt
check_placement

estimate_parasitics -global_routing
report_stage_timing $build/grt_func_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/grt_checks.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build/grt_checks.txt

set summary [open $build/grt_congestion.txt w]
puts $summary "gcells over the derated capacity: [count_markers $build/congestion.rpt] at first,\
 [count_markers $build/congestion_repaired.rpt] after repair"
close $summary

write_db $build/5_1_grt_func.odb

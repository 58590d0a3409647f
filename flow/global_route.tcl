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

# Leakage recovery (FLOW_VT_RECOVERY, in ps): an SLVT cell whose output pins all keep that much setup
# slack goes back to the LVT cell of the same size. A cell whose output then falls under 10 ps of slack
# returns to SLVT, in up to five rounds, so the repair's sizing of the other cells stays as it was. The
# other modes' repairs follow as before.
if {[info exists ::env(FLOW_VT_RECOVERY)]} {
  set recovered {}
  set kept 0
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_SL $master] || [string match {FILLER*} $master] || [string match {DECAP*} $master]} {
      continue
    }
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
      continue
    }
    set lvt [string range $master 0 end-2]L
    if {[[ord::get_db] findMaster $lvt] eq "NULL"} {
      continue
    }
    if {[output_slack $cell] < $::env(FLOW_VT_RECOVERY)} {
      incr kept
      continue
    }
    replace_cell $cell $lvt
    lappend recovered [list $cell $master]
  }
  set returned 0
  for {set round 0} {$round < 5} {incr round} {
    set again {}
    set still {}
    foreach entry $recovered {
      lassign $entry cell master
      if {[output_slack $cell] < 10} {
        lappend again $entry
      } else {
        lappend still $entry
      }
    }
    if {![llength $again]} {
      break
    }
    foreach entry $again {
      replace_cell {*}$entry
    }
    incr returned [llength $again]
    set recovered $still
  }
  puts "leakage recovery: [llength $recovered] SLVT cells back to LVT, $returned returned, $kept kept,\
 worst setup slack [format %.1f [worst_slack -max]] ps"
}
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

source flow/setup.tcl
source flow/stage.tcl

read_db $build/5_1_grt.odb
source flow/corners.tcl
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# detailed routing starts only with timing nearly met on the global routes: setup within 2% of the period,
# hold within 10 ps at either corner
estimate_parasitics -global_routing
set period [get_property [get_clocks core_clk] period]
foreach corner {SS FF} {
  set setup [worst_slack -max -scene $corner]
  set hold [worst_slack -min -scene $corner]
  if {$setup < -0.02 * $period || $hold < -10} {
    error [format "global routes at %s: setup %.1f ps, hold %.1f ps, too far off for detailed routing" $corner $setup $hold]
  }
}

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/route_drc.rpt -verbose 1

# the kit has no antenna rules, so this finds nothing unless the technology LEF gains some
check_antennas -report_file $build/antenna.rpt

set summary [open $build/route_summary.txt w]
puts $summary "router markers left: [count_markers $build/route_drc.rpt]"
close $summary

write_db $build/5_2_route.odb
write_def $build/5_2_route.def

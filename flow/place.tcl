source flow/setup.tcl
source flow/checks.tcl

read_db $build/2_floorplan.odb
source flow/libraries.tcl
source flow/rc.tcl
read_sdc $sdc_dir/func.sdc

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# the compact outline packs its units closer (FLOW_PLACE_DENSITY), to shorten the gated clock trees
set placement_density [expr {[info exists ::env(FLOW_PLACE_DENSITY)] ? $::env(FLOW_PLACE_DENSITY) : 0.62}]

# first placement
buffer_ports
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
# The operand selects of the CMAC cells fan the spine out to hundreds of small muxes, and global
# routing overflowed among them by a track or two (run11, run13a), so global placement spreads
# congested cells and keeps a site free beside each cell.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -routability_driven -density $placement_density
set_placement_padding -global -left 0 -right 0

source flow/scan_stitch.tcl

# repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

check_memories
check_supplies
check_constrained

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/place_checks.txt
report_checks -path_delay max -group_path_count 20 -format end >> $build/place_checks.txt
report_wns > $build/place_wns.txt
report_tns >> $build/place_wns.txt
report_worst_slack -max >> $build/place_wns.txt
report_design_area >> $build/place_wns.txt

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v

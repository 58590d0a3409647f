source flow/setup.tcl
source flow/stage.tcl

# the first global route of the tree stage, as global_route.tcl runs it, with its guides for the map
read_db $build/4_cts.odb
source flow/corners.tcl
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -guide_file $build/grt_guides.txt -allow_congestion -verbose
write_def $build/grt_map.def

source flow/setup.tcl

# a saved stage as DEF and netlist, for the power breakdown before routing
set stage $::env(FLOW_STAGE)
read_db $build/$stage.odb
write_def $build/$stage.def
write_verilog $build/$stage.v

source flow/setup.tcl
source flow/checks.tcl
source flow/stage.tcl

read_db $build/5_2_route.odb
source flow/corners.tcl
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc

# fill every gap in the rows, decap first; each threshold flavour needs its own fillers beside its cells
set fill_masters {}
foreach flavour {L SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_masters DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_masters
global_connect
check_placement

check_memories
check_supplies
check_constrained

# the router's rules on the filled design, and antennas
drt::check_drc -output_file $build/final_drc.rpt
check_antennas -report_file $build/final_antenna.rpt

set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    incr fillers
  }
}
set summary [open $build/finish_summary.txt w]
puts $summary "fill cells: $fillers"
puts $summary "rule markers: [count_markers $build/final_drc.rpt]"
close $summary

# written ahead of extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

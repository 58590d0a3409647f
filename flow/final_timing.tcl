source flow/setup.tcl
source flow/checks.tcl
source flow/stage.tcl

set mode $::env(FLOW_MODE)
read_db $build/6_final.odb
source flow/corners.tcl
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_final.spef
}

check_constrained
report_stage_timing $build/final_$mode.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/final_${mode}_checks.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build/final_${mode}_checks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/final_${mode}_checks.txt

source flow/setup.tcl
source flow/checks.tcl

read_db $build/3_place.odb
source flow/libraries.tcl
source flow/rc.tcl
read_sdc $sdc_dir/$::env(FLOW_MODE).sdc

check_constrained
estimate_parasitics -placement
report_checks -path_delay min_max -group_path_count 3 -format end > $build/mode_$::env(FLOW_MODE).txt
report_worst_slack -max >> $build/mode_$::env(FLOW_MODE).txt
report_worst_slack -min >> $build/mode_$::env(FLOW_MODE).txt

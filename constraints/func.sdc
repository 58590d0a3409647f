set sdc_mode func
source constraints/grade_1062.sdc
source constraints/modes.sdc

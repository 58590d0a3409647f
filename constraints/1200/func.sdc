set sdc_mode func
source constraints/grade_1200.sdc
source constraints/modes.sdc

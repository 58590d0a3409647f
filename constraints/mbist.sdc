set sdc_mode mbist
source constraints/grade_1062.sdc
source constraints/modes.sdc

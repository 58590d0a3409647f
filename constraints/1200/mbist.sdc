set sdc_mode mbist
source constraints/grade_1200.sdc
source constraints/modes.sdc

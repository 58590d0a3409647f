set sdc_mode capture
source constraints/grade_1200.sdc
source constraints/modes.sdc

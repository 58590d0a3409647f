set sdc_mode capture
source constraints/grade_1062.sdc
source constraints/modes.sdc

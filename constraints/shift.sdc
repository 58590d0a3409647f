set sdc_mode shift
source constraints/grade_1062.sdc
source constraints/modes.sdc

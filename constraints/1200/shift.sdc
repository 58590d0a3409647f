set sdc_mode shift
source constraints/grade_1200.sdc
source constraints/modes.sdc

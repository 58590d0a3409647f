# core clock 1.0625 GHz: release 1.0 and revision 1
set core_period 941
set core_setup_uncertainty 28.3

# sample ports, 40% and 55% of the period
set sample_input_delay 375
set sample_output_delay 515

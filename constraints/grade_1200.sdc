# core clock 1.2 GHz: speed grade 1200
set core_period 833
set core_setup_uncertainty 25

# sample ports, 40% and 55% of the period
set sample_input_delay 333
set sample_output_delay 458

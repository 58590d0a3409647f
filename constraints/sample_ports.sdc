set sample_inputs [get_ports {in_valid in_start in_data[*]}]
set sample_outputs [get_ports {out_valid out_data[*]}]

if {$sdc_mode eq "shift"} {
  set outside [at_mean_arrival tck]
  set_input_delay {*}$outside -max [expr {0.40 * $tck_period}] $sample_inputs
  set_input_delay {*}$outside -min 0 $sample_inputs
  set_output_delay {*}$outside -max [expr {0.55 * $tck_period}] $sample_outputs
  set_output_delay {*}$outside -min 0 $sample_outputs
} else {
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max $sample_input_delay $sample_inputs
  set_input_delay {*}$outside -min 0 $sample_inputs
  set_output_delay {*}$outside -max $sample_output_delay $sample_outputs
  set_output_delay {*}$outside -min 0 $sample_outputs
}

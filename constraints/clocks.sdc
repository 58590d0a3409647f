# setup uncertainty is 3% of each period, hold uncertainty 8 ps; the core clock is the speed grade's
set ring_period 8000
set tck_period 40000

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 240 [get_clocks ring_clk]

create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 1200 [get_clocks tck]

set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only
set memory_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

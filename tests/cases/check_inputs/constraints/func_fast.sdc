# Small top, functional mode with a short period

create_clock -name clk -period 60 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_groups -asynchronous -group clk -group pclk

set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_case_analysis 0 [get_ports scan_en]

set inputs [get_ports {rst_n probe_valid scan_in*}]
set_input_delay -clock clk -max 376 $inputs
set_input_delay -clock clk -min 0 $inputs
set_output_delay -clock clk -max 376 [get_ports {probe_ready result_valid scan_out*}]
set_output_delay -clock clk -min 0 [get_ports {probe_ready result_valid scan_out*}]
set_input_delay -clock pclk -max 5000 [get_ports presetn]
set_output_delay -clock pclk -max 5000 [get_ports apb_pready]
set_load 4 [all_outputs]

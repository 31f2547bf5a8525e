# Probe partition, functional mode

# Core clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bucket SRAM has a typical view only, so its delays get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Scan enable
if {![info exists ::sdc_scan_en_free]} {
  # Functional mode ties scan_en low, so only capture paths are timed
  set_case_analysis 0 [get_ports scan_en]
}

# Loads and drivers
set_load 4 [all_outputs]
if {![info exists ::sdc_no_port_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Hold at the ports is timed with a margin only where the layout's flow asks for one
set boundary_hold 0
if {[info exists ::sdc_boundary_hold_margin]} {
  set boundary_hold [expr {-$::sdc_boundary_hold_margin}]
}

# Spine hops: 188 ps outside, both directions
set from_spine [get_ports {reset_in cfg_valid cfg_addr* cfg_data* col_valid col_keys* wr_valid wr_addr* wr_bucket* res_credit}]
set_input_delay {*}$core -max 188 $from_spine
set_input_delay {*}$core -min $boundary_hold $from_spine

set to_spine [get_ports {ready_out col_credit res_valid res_hit* res_attr*}]
set_output_delay {*}$core -max 188 $to_spine
set_output_delay {*}$core -min $boundary_hold $to_spine

# Scan ports, half the period outside: the top registers each chain end on
# spine flops beside the partition's pins
set_input_delay {*}$core -max 470.5 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 470.5 [get_ports scan_in*]
set_input_delay {*}$core -min $boundary_hold [get_ports scan_in*]
set_output_delay {*}$core -max 470.5 [get_ports scan_out*]
set_output_delay {*}$core -min $boundary_hold [get_ports scan_out*]

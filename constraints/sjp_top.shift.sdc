# Probe engine top, scan shift

# Tester clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bucket SRAM has a typical view only, so its delays get twice the derate.
# Its instances are seen only when the partitions are read flat.
set sram_cells [get_lib_cells -quiet */fakeram_256x128]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Shift mode: the tester holds scan_en high, so every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Loads and drivers
set_load 4 [all_outputs]
set_load 8 [get_ports {result_valid result_count* result_rows*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# APB and scan chain 20 on pclk
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[20]}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[20]}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Every other port on clk, at half the tester period
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_in [get_ports [concat {probe_valid probe_row_base* probe_key* build_valid build_data* result_ready scan_en} $core_scan_in]]
set core_out [get_ports [concat {probe_ready build_ready result_valid result_count* result_rows*} $core_scan_out]]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Resets
# Both resets are asserted asynchronously and reach only the first stage of
# their own synchronizer, so bound the wire to one core period instead of timing it
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB to core
# The request enters u_request_sync, and the command registers stay still from
# before the request rises until the access ends. The control takes a command only
# under the synchronized request and drops a waiting write once the request falls,
# so only their wire is bounded
set apb_command [get_pins {u_apb.request*/CLK u_apb.command_*/CLK}]
set_max_delay 941 -ignore_clock_latency -from $apb_command -to [get_clocks clk]
set_false_path -hold -from $apb_command -to [get_clocks clk]

# Core to APB
# Acknowledge, ready and idle enter synchronizers. read_data stays still while the
# acknowledge is high, and the control raises the acknowledge only for the request
# that is up, so apb_prdata samples the access's own data after the acknowledge is synchronized
set core_answer [get_pins {u_apb.u_acknowledge_sync.stage1*/D u_apb.u_ready_sync.stage1*/D u_apb.u_idle_sync.stage1*/D u_apb.apb_prdata*/D}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to $core_answer
set_false_path -hold -from [get_clocks clk] -to $core_answer

# Probe engine top, functional mode

# Core and APB clocks
create_clock -name clk -period 941 [get_ports clk]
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

# Scan enable
if {![info exists ::sdc_scan_en_free]} {
  # Functional mode ties scan_en low, so only capture paths are timed
  set_case_analysis 0 [get_ports scan_en]
}

# Loads and drivers
set_load 4 [all_outputs]
set_load 8 [get_ports {result_valid result_count* result_rows*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Time input hold with a margin where the layout's ECO stage asks for one.
# With both corners in one session, the register nearest the mean arrival is
# not the one that each corner's own session picks, which moved the launch by
# up to 12 ps.
set input_hold 0
if {[info exists ::sdc_input_hold_margin]} {
  set input_hold [expr {-$::sdc_input_hold_margin}]
}

# Probe port
set probe_in [get_ports {probe_valid probe_row_base* probe_key*}]
set_input_delay {*}$core -max 376 $probe_in
set_input_delay {*}$core -min $input_hold $probe_in
set_output_delay {*}$core -max 376 [get_ports probe_ready]
set_output_delay {*}$core -min 0 [get_ports probe_ready]

# Build port
set build_in [get_ports {build_valid build_data*}]
set_input_delay {*}$core -max 470 $build_in
set_input_delay {*}$core -min $input_hold $build_in
set_output_delay {*}$core -max 470 [get_ports build_ready]
set_output_delay {*}$core -min 0 [get_ports build_ready]

# Result port
set result_out [get_ports {result_valid result_count* result_rows*}]
set_input_delay {*}$core -max 423 [get_ports result_ready]
set_input_delay {*}$core -min $input_hold [get_ports result_ready]
set_output_delay {*}$core -max 423 $result_out
set_output_delay {*}$core -min 0 $result_out

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min $input_hold $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Scan ports, chains 0 to 19 on clk and chain 20 on pclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 470.5 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -min $input_hold [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max 470.5 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[20]}]
set_input_delay {*}$apb -min $input_hold [get_ports {scan_in[20]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[20]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[20]}]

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

# Probe engine top, implementation flow

# Read the functional constraints with scan_en left free, so that the
# flow also repairs hold on the shift paths
set ::sdc_scan_en_free 1
source [file join [file dirname [info script]] sjp_top.func.sdc]
unset ::sdc_scan_en_free

# scan_en is timed against clk but also reaches the enables of the pclk
# flops. It changes only while the clocks are stopped, so bound that part
# to one core period rather than to an edge pair of unrelated clocks
set_max_delay 941 -from [get_ports scan_en] -to [get_clocks pclk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks pclk]

# scan_en switches only in shift mode, where the clocks run at 10 ns. Time
# its tree from the edge itself, so that repair does not take the func
# period as out of reach; the shift mode's own constraints judge it
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]

# The partitions' own scan_en trees, behind their pins, came out of their
# layouts anywhere from 210 to 465 ps long, and the haul to their pins then
# missed the func period by up to 79 ps, which repair chased with buffers.
# Give the haul two periods; shift mode, at 10 ns, judges it.
set_max_delay 1882 -from [get_ports scan_en] -to [get_pins u_partition*/scan_en]

# result_ready takes no extra input hold margin in the ECO: sign-off read
# its hold at +50 ps in release 1.0 and +33.7 ps in run S9, and the delay
# cell that the larger input margin of S9 put on it cost the setup of the
# output register's clock gates, the block's worst functional port path
# (+18.7 ps flat at SS)
set_input_delay {*}$core -min 0 [get_ports result_ready]

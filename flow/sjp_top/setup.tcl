# Top settings

# Floorplan
set core_margin    1.08
set west_margin    5.0
set south_margin   12.0
set north_margin   12.0
set spine_width    50.0
# Rows and M6 tracks meet only every 8.64 um, so the channel between
# stacked partitions takes what the partition height leaves, at least 4 um
set channel_least  4.0
set channel_most   12.0

# Taps and rows keep this far from the partitions
set sram_row_halo  1.08
set sram_end_halo  1.08

# Clock
set clock_port clk
set clock_wire_layer M5

# Routing: M8 and M9 carry the supply only, and the trunk keeps to M5 and up
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M5
set routing_adjustment 0.25
set pin_layer_horizontal M6
set pin_layer_vertical   M5

# Placement and repair. Hold is repaired at both corners with a small margin
# on placed and globally routed wires, and the ECO on extracted wires sets
# the margin that sign-off needs: on release 1.0 sign-off read the top's
# hold up to 10.2 ps below the flow's own extraction between registers,
# and 10.4 ps at the probe inputs, at FF (runs/buffer_census_1.0.rst).
set place_density 0.55
set setup_margin 0
set hold_margin  4

# Port buffers
set port_buffer BUFx4_ASAP7_75t_L

# ECO on the routed design, on extracted wires
set eco_hold_margin 10

# Input hold gets 12 ps more, because sign-off picks the launch register of
# each corner in a session of its own: it read the probe inputs up to
# 10.4 ps below the flow at FF in release 1.0 and 15.4 ps below in trial
# T25, which missed hold by 5.5 ps with 14 ps in all; flat timing read a
# scan input 6.2 ps below the top alone in run S8
set eco_input_hold_margin 12

# Scan: four spine chains on clk and one APB chain, after the partitions'
# sixteen, which take spine flops before and after the partition. Every
# clk chain comes within the balance of the mean length. The legs of a
# partition chain take their spine flops along the route in pieces of 24.
# Pieces of 12 left half again as many hold buffers on the scan paths.
set scan_chain_ports {16 17 18 19 20}
set scan_chain_balance 0.05
set scan_route_piece 24
set scan_exclude {
  u_reset.u_reset_sync.*
  u_apb.u_preset_sync.*
}
set scan_no_end {*_sync.stage1* spare_*}
set scan_row_height 2.16
set scan_out_buffer BUFx2_ASAP7_75t_L

# Spares: the cluster beside the APB slave clocks its flops from pclk
set spare_second_clock pclk
# and cover every row: repair buffers the long nets of the edge pins in
# the margins and the channels between the partitions, which the trial
# placement leaves empty
set spare_area_reach 0
# Clusters beyond the spine's trees carry no flops: a tree that reached a
# flop in a margin, 200 um from the spine, came out 130 to 150 ps late for
# all its registers, and such a flop could not be clocked inside the spread
set spare_flop_box {167.0 0 277.6 411.5}
# Spare flops never take the early port registers' root
set spare_excluded_roots {clock_root_ports_0_out}
# The top's spare flops take leaves within 20 ps of the mean, and move at
# most 20 um: moved onto leaves within 12 ps, up to 40 um from their sinks,
# ten of them broke the clock slew limit at TT
set spare_clock_window 20.0
set spare_clock_reach 20.0

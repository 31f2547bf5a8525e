# Partition settings

# Floorplan. The top stacks two partitions on a step of 8.64 um, where
# its rows and M6 tracks meet: 188.46 um leaves a channel of 10.26 um in
# a step of 198.72 um.
set die_height       188.46

# The core is sized for the routed layout. Placement repair, the clock
# tree, hold cells and the ECO grew the standard cells from 4,812.2 um2
# after the scan swap to 5,399.1 um2 routed in trial P8 (the first layout
# with hold margins by path class and delay cells; release 1.0 grew them to
# 5,589.7 um2), and to 5,076.5 um2 by global placement, where the floorplan
# check reads the layout.
set routed_utilization 0.475
set routed_growth      1.122
set placed_growth      1.055
set core_margin      1.08
set sram_columns     4
set sram_rows        2
set channel_rows     14.04
set sram_row_halo    0.54
set sram_end_halo    1.08
set end_strip        3.24
set sram_back_gap    0.54

# Routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_routing_layer M4
set routing_adjustment 0.25
set pin_layer_horizontal M6
set pin_layer_vertical   M5

# Placement
set place_density 0.60

# Ports by interface, south to north along the east edge
set port_groups {
  column {col_valid col_keys* col_credit wr_valid wr_addr* wr_bucket*}
  control {reset_in ready_out cfg_valid cfg_addr* cfg_data* scan_en scan_in* scan_out*}
  result {res_valid res_hit* res_attr* res_credit}
}
set port_spans {
  column  {0.08 0.46}
  control {0.46 0.54}
  result  {0.54 0.92}
}
set port_edge  right
set clock_port clk

# Scan
set scan_chains 4
set scan_exclude {}
set scan_column_width 5.0
set scan_out_buffer   BUFx2_ASAP7_75t_L

# Port buffers
set port_buffer BUFx4_ASAP7_75t_L

# Clock wires
set clock_wire_layer M5

# Repair. Hold is repaired at both corners with a margin for each class of
# path, from the differences measured on release 1.0 (runs/buffer_census_1.0.rst).
# Placement and global routing repair with a small margin, and the ECO on
# extracted wires sets the margin that sign-off needs: sign-off read hold
# inside the partition up to 6.9 ps below the flow's own extraction (SRAM
# pins; 6.7 ps between registers, 5.3 ps at the input ports, 4.2 ps on scan
# hops) at FF. Flat timing across the levels read the paths inside the
# partition as the partition alone does, and its boundary paths with more
# slack, so the ports need no margin of their own for it. The flow's
# constraints can give them one through their minimum delays; it is 0.
set setup_margin 0
set hold_margin  4
set boundary_hold_margin 0

# ECO on the routed design, on extracted wires
# The ECO's margin is 9 ps: with 7, the respin's first layouts with spare
# clusters read +3.1 ps at sign-off against the +3.6 ps of release 1.1
set eco_hold_margin 9

# Spares cover the rows within this reach (um) of a cell of the trial
# placement, since repair later fills rows that it leaves empty
set spare_area_reach 30.0

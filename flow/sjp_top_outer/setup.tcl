# Outer-join ECO settings

# Start: release 1.1's routed top, as make rebuilds it
set eco_start $::env(ECO_START)

# New cells take this prefix; new registers keep their names from synthesis
set eco_prefix eco_

# Clock leaves for the new core flops: ungated, with every sink at least this
# far (ps) inside both ends of release 1.1's flat spread at SS
set eco_leaf_report $::env(ECO_CLOCK_LEAVES)
set eco_leaf_inside 5.0

# Placement of new cells reads only nets of up to this many pins
set eco_local_net_pins 16

# A new core flop looks for its leaf among drivers this close (um)
set eco_leaf_reach 20.0

# A new APB flop takes the leaf of this register, which is loaded under the
# same condition
set eco_apb_clock_sibling {u_apb.command_seed$_DFFE_PP_}

# Registers whose paths into edge 13 take the faster flavour
set eco_fast_from {u_control.join_inner*}

# JOIN launches the one-cycle path through the prefix sums into edge 13, so
# its flops stand at the centre of the combine stage's registers, in the
# strongest scan flop, and its other loads (read data, its own hold mux)
# take the long wires
set eco_anchor_registers {u_control.join_inner*}
set eco_anchor_beside {u_combine.stage_*}
set eco_anchor_master SDFHx4_ASAP7_75t_L

# A start net whose new loads stand farther than this (um) from its driver
# feeds them through a buffer beside the driver
set eco_isolate_reach 20.0
set eco_isolate_buffer BUFx4_ASAP7_75t_SL

# Cells that the sweep never removes
set eco_keep_masters {TAPCELL* FILLER* DECAP*}

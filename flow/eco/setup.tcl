# ECO settings

# Start: the routed top, as make rebuilds it
set eco_start $::env(ECO_START)

# New cells take this prefix; new registers keep their names from synthesis
set eco_prefix eco_

# Clock leaves for new core flops: ungated, with every sink at least this
# far (ps) inside both ends of the start's flat spread at SS
set eco_leaf_report [expr {[info exists ::env(ECO_CLOCK_LEAVES)] ? $::env(ECO_CLOCK_LEAVES) : ""}]
set eco_leaf_inside 5.0

# Placement of new cells reads only nets of up to this many pins
set eco_local_net_pins 16

# A new core flop looks for its leaf among drivers this close (um)
set eco_leaf_reach 20.0

# New flops that take the clock net of a start register instead, as pairs
# of a name pattern and that register
set eco_clock_siblings {}

# Registers whose new fan-out gates take the faster flavour
set eco_fast_from {}

# New registers set at the median of a group of start registers, in the
# given master, before the other new cells are placed
set eco_anchor_registers {}
set eco_anchor_beside {}
set eco_anchor_master SDFHx4_ASAP7_75t_L

# A start net whose new loads stand farther than this (um) from its driver
# feeds them through a buffer beside the driver
set eco_isolate_reach 20.0
set eco_isolate_buffer BUFx4_ASAP7_75t_SL

# Cells that the sweep never removes
set eco_keep_masters {TAPCELL* FILLER* DECAP*}
set eco_keep_names {spare_*}

# Apply the ECO's own settings
if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} {
  source $::env(ECO_SETTINGS)
}

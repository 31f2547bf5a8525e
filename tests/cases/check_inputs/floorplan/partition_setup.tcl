# Partition settings

set routed_utilization 0.48
set routed_growth      1.162
set placed_growth      1.056
set max_routing_layer M6
set scan_chains 4

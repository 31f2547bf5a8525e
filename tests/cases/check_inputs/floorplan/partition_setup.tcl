# Partition settings

set core_utilization 0.48
set max_routing_layer M6
set scan_chains 4

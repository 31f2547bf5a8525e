# Top settings

set max_routing_layer M7
set scan_chains 5

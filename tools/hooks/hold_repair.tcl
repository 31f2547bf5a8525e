# Hold repair options of the router

# Pad only the ends that miss the margin; without this the router also
# pads ends that meet it narrowly, for coupling of its own estimate
lappend ::hold_repair_options -hold_missed_only

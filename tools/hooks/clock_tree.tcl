# Clock tree options of the router

# Bound the skew, or the tree builder spends it on timing
lappend ::clock_tree_options -max_skew $::clock_skew_target

# Partition clock tree

set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Drive the root and the branches with the largest buffer. On the 48%
# outline, with BUFx12 there, the tree builder repeated the longer branches
# from the east-edge pin and took the tree from 6 to 8 levels (257 to 274 ps
# at SS, against 224 to 251 ps before).
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_tree_buffer BUFx16f_ASAP7_75t_L
set clock_skew_target 30
# An SRAM clock pin loads its buffer with 25 fF: BUFx4 took 78 to 97 ps
# and left the SRAMs the latest sinks of the flat tree, up to 60 ps after
# the partition's registers
set sram_clock_buffer BUFx8_ASAP7_75t_L

set clock_tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -tree_buf $clock_tree_buffer -sink_clustering_enable -balance_levels]

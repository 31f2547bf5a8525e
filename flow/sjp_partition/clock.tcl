# Partition clock tree

set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_skew_target 30
set sram_clock_buffer BUFx4_ASAP7_75t_L

set clock_tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable -balance_levels]

# sjp_top

# Partition abstract; the stand-in is replaced by the partition flow's views
PARTITION_LEF ?= $(BUILD)/sjp_partition/abstract/sjp_partition.lef
PARTITION_LIB ?= $(BUILD)/sjp_partition/abstract/sjp_partition_slow.lib

sjp_top_SOURCES := rtl/sjp_pkg.sv rtl/sjp_clock_gate.sv rtl/sjp_sync.sv \
                   $(sort $(wildcard rtl/sjp_s_*.sv)) rtl/sjp_partition.sv rtl/sjp_top.sv
sjp_top_SDC     ?= constraints/sjp_top.flow.sdc
sjp_top_LIBS    := $(SLOW_LIBS) $(PARTITION_LIB)
sjp_top_LEFS    := $(TECH_LEF) $(CELL_LEFS) $(PARTITION_LEF)
sjp_top_BLACKBOXES := sjp_partition

BLOCKS += sjp_top

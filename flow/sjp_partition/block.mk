# sjp_partition

sjp_partition_SOURCES := rtl/sjp_pkg.sv rtl/sjp_sram.sv rtl/sjp_clock_gate.sv rtl/sjp_sync.sv \
                         $(sort $(wildcard rtl/sjp_p_*.sv)) rtl/sjp_partition.sv
sjp_partition_SDC     ?= constraints/sjp_partition.flow.sdc
sjp_partition_VIEW_SDC := constraints/sjp_partition.views.sdc
sjp_partition_SDC_SOURCES := constraints/sjp_partition.func.sdc
sjp_partition_LIBS    := $(SLOW_LIBS) $(SRAM_LIB)
sjp_partition_FAST_LIBS := $(FAST_LIBS) $(SRAM_LIB)
sjp_partition_LEFS    := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)
sjp_partition_BLACKBOXES :=

# Views for the level above
PARTITION_ABSTRACT ?= $(BUILD)/sjp_partition/abstract/sjp_partition.lef
PARTITION_CLOCK    ?= $(BUILD)/sjp_partition/abstract/sjp_partition_clock.txt

BLOCKS += sjp_partition

# sjp_top

# Partition views, written by the partition's flow
PARTITION_LEF      ?= $(BUILD)/sjp_partition/abstract/sjp_partition.lef
PARTITION_LIB      ?= $(BUILD)/sjp_partition/abstract/sjp_partition_slow.lib
PARTITION_FAST_LIB ?= $(BUILD)/sjp_partition/abstract/sjp_partition_fast.lib
PARTITION_GDS      ?= $(BUILD)/sjp_partition/6_final.gds
# The partition's chain lengths, which the top's stitching reads beside its views
PARTITION_CHAINS   ?= $(patsubst %/abstract/sjp_partition_clock.txt,%/reports/scan_chains.txt,$(PARTITION_CLOCK))

sjp_top_SOURCES := rtl/sjp_pkg.sv rtl/sjp_clock_gate.sv rtl/sjp_sync.sv \
                   $(sort $(wildcard rtl/sjp_s_*.sv)) rtl/sjp_partition.sv rtl/sjp_top.sv
sjp_top_SDC       ?= constraints/sjp_top.flow.sdc
sjp_top_SDC_SOURCES := constraints/sjp_top.func.sdc
sjp_top_LIBS      := $(SLOW_LIBS) $(PARTITION_LIB)
sjp_top_FAST_LIBS := $(FAST_LIBS) $(PARTITION_FAST_LIB)
sjp_top_LEFS      := $(TECH_LEF) $(CELL_LEFS) $(PARTITION_LEF)
sjp_top_GDS       := $(PARTITION_GDS)
sjp_top_BLACKBOXES := sjp_partition
# The combine stage keeps its border and port names, so that a metal-only
# change to its mask or count logic can be proved against a new synthesis
sjp_top_SYNTH_KEEP := sjp_s_combine
sjp_top_EXTRA_ENV := PARTITION_CLOCK=$(PARTITION_CLOCK)
sjp_top_STAGE_INPUTS := $(PARTITION_CLOCK) $(PARTITION_CHAINS)

BLOCKS += sjp_top

# The partition's chain report is written by its global placement stage
$(BUILD)/sjp_partition/reports/scan_chains.txt: $(BUILD)/sjp_partition/3_1_gplace.odb ;

# Bump sources of the top's sign-off, written from its final DEF
sjp_top-power-sources: $(BUILD)/sjp_top/6_final.odb
	@POWER_DEF=$(BUILD)/sjp_top/6_final.def POWER_CONFIG=signoff/sjp_top.toml CELL_LEFS="$(sjp_top_LEFS)" \
	  $(PIN) openroad -no_splash -exit flow/common/power_sources.tcl > $(BUILD)/sjp_top/logs/power_sources.log 2>&1 \
	  || { tail -20 $(BUILD)/sjp_top/logs/power_sources.log; exit 1; }
	@tail -1 $(BUILD)/sjp_top/logs/power_sources.log

.PHONY: sjp_top-power-sources

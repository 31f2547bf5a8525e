# Mildura-SJP star-join probe engine

SHELL := /bin/bash
.DEFAULT_GOAL := help

FLOW_HOME       ?= /opt/orfs/flow
SIGNOFF_SDC_DIR ?= /opt/signoff
BUILD           ?= build
PYTHON_EXE      ?= /opt/eda/bin/python3
# An ECO on the routed top (mk/eco.mk), named on the command line
ECO_NAME        ?=
ECO_DIR         ?= $(BUILD)/eco/$(ECO_NAME)

include tools/tools.mk
include flow/common/platform.mk
include flow/common/flow.mk
include flow/sjp_partition/block.mk
-include flow/sjp_top/block.mk
-include mk/*.mk

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# Partition
synth-partition: sjp_partition-synth
floorplan-partition: sjp_partition-floorplan
place-partition: sjp_partition-place sjp_partition-picture
layout-partition: sjp_partition-final sjp_partition-gds sjp_partition-views sjp_partition-picture-routed

# Top, on the partition's views
synth-top: sjp_top-synth
floorplan-top: sjp_top-floorplan
place-top: sjp_top-place sjp_top-picture
cts-top: sjp_top-cts
grt-top: sjp_top-grt
layout-top: sjp_top-final sjp_top-gds sjp_top-picture-routed

# ECO on the routed top (mk/eco.mk), outside make signoff
# layout-eco: patch, synthesis, equivalence, ECO stages, GDS and picture

# Every level to GDS
layout: layout-partition layout-top

# Sign-off of every level, rebuilt from nothing: the partition and its
# views, the top, the command's runs of both, then the project's own checks
# on the top. Each step runs, and any failure fails the whole.
SIGNOFF_CPUS ?= 0-13
SIGNOFF_RUN   = taskset -c $(SIGNOFF_CPUS) signoff run

# SIGNOFF_RECORD=1 renews the figures in runs/signoff.csv, which must then be
# committed. SIGNOFF_RELEASE=1 applies the release bars, under which an open
# item fails and the figures must match the committed record.
SIGNOFF_RECORD  ?=
SIGNOFF_RELEASE ?=
SIGNOFF_OPTIONS = $(if $(SIGNOFF_RECORD),--record) $(if $(SIGNOFF_RELEASE),--release)

# The checks' make is called through this name, because make -n runs every
# line that names $(MAKE) itself, and would start the sign-off runs
SIGNOFF_CHECKS_MAKE = $(MAKE) --no-print-directory --keep-going

signoff:
	$(if $(and $(SIGNOFF_RECORD),$(SIGNOFF_RELEASE)),$(error a release run compares with the record, so record in a run of its own))
	rm -rf $(BUILD)/sjp_partition $(BUILD)/sjp_top $(BUILD)/signoff/sjp_partition $(BUILD)/signoff/sjp_top
	$(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory sjp_top-power-sources
	@status=0; \
	$(SIGNOFF_RUN) signoff/sjp_partition.toml $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/sjp_partition || status=1; \
	$(SIGNOFF_RUN) signoff/sjp_top.toml $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/sjp_top || status=1; \
	$(SIGNOFF_CHECKS_MAKE) checks CHECKS_CPUS=$(SIGNOFF_CPUS) TOP_CONFIG=sjp_top SIGNOFF_OUT=$(BUILD)/signoff \
	  TOP_PLACED_DEF=$(BUILD)/sjp_top/3_1_gplace.def PARTITION_PLACED_DEF=$(BUILD)/sjp_partition/3_1_gplace.def \
	  || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: not signed off, see $(BUILD)/signoff"; fi; \
	exit $$status

# The DRC check samples a fifth of the 10 um windows in a run: check other
# samples of the same layouts, each level and seed in a folder of its own
# (check-drc-seeds in mk/checks.mk)
DRC_SEEDS ?= 2 3
signoff-drc-seeds: check-drc-seeds

# Continuous integration: the partition through detailed placement
ci-flow: sjp_partition-place

help:
	@echo "make synth-partition      synthesis of sjp_partition"
	@echo "make floorplan-partition  floorplan, power grid, taps and scan swap"
	@echo "make place-partition      placement, repair and the layout picture"
	@echo "make layout-partition     clock tree, routing, ECO, GDS and the views for the top"
	@echo "make synth-top            synthesis of sjp_top with the partition as a macro"
	@echo "make floorplan-top        top floorplan, pins, power grid, hop regions and scan swap"
	@echo "make place-top            top placement, repair and the layout picture"
	@echo "make cts-top              clock trunk, branches and the spine's tree"
	@echo "make grt-top              global routing and repair, to judge before detailed routing"
	@echo "make layout-top           top routing, ECO and the GDS merged with the partition's"
	@echo "make layout               both levels to GDS"
	@echo "make layout-eco ECO_NAME=NAME"
	@echo "                          an ECO on the routed top to GDS: patch, synthesis, equivalence, netlist,"
	@echo "                          placement, routing, repair, final (eco/NAME/, mk/eco.mk)"
	@echo "make report-edge13        the top's worst flat setup paths at SS into edge 13 and from JOIN"
	@echo "make signoff              both levels from a clean build, sign-off and the project's checks"
	@echo "                          (SIGNOFF_RECORD=1 records the figures, SIGNOFF_RELEASE=1 applies the release bars)"
	@echo "make signoff-drc-seeds    DRC of both levels on other samples of windows (DRC_SEEDS)"
	@echo "make ci-flow              the partition through global placement"
	@echo "make BLOCK-STAGE          one stage of a block: synth floorplan gplace place cts grt route eco final"
	@echo "                          gds views picture picture-routed"

.PHONY: help synth-partition floorplan-partition place-partition layout-partition ci-flow \
        synth-top floorplan-top place-top cts-top grt-top layout-top layout signoff signoff-drc-seeds

# Small copy of the routed top for the README
readme-picture: sjp_top-picture-routed
	convert runs/sjp_top_routed.png -resize 480x runs/sjp_top_small.png

.PHONY: readme-picture

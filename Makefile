# Mildura-SJP star-join probe engine

SHELL := /bin/bash
.DEFAULT_GOAL := help

FLOW_HOME       ?= /opt/orfs/flow
SIGNOFF_SDC_DIR ?= /opt/signoff
BUILD           ?= build
PYTHON_EXE      ?= /opt/eda/bin/python3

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
layout-partition: sjp_partition-final sjp_partition-gds sjp_partition-views

# Continuous integration: the partition through global placement
ci-flow: sjp_partition-gplace

help:
	@echo "make synth-partition      synthesis of sjp_partition"
	@echo "make floorplan-partition  floorplan, power grid, taps and scan swap"
	@echo "make place-partition      placement, repair and the layout picture"
	@echo "make layout-partition     clock tree, routing, GDS and the views for the top"
	@echo "make ci-flow              the partition through global placement"
	@echo "make BLOCK-STAGE          one stage of a block: synth floorplan gplace place cts route final gds views picture"

.PHONY: help synth-partition floorplan-partition place-partition layout-partition ci-flow

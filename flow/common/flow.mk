# Block flow rules


# Write the content hash of a stage's inputs; the file changes only with them.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' '$(strip $(1))' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Stage rules of one block
define block_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_ENV = BLOCK=$(1) BLOCK_DIR=$$($(1)_DIR) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
           PD_THREADS=$(PD_THREADS) SDC_FILE=$$($(1)_SDC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
           LIB_FILES="$$($(1)_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$$($(1)_LEFS)" \
           DONT_USE_CELLS="$(PNR_DONT_USE)" TAP_CELL=$(TAP_CELL) SRAM_MASTER=$(SRAM_MASTER) \
           FILL_CELLS="$(FILL_CELLS)" TOOL_HOOKS=$(PNR_HOOKS) CORNERS="$(CORNERS)" \
           SLOW_LIB_FILES="$$($(1)_LIBS)" FAST_LIB_FILES="$$($(1)_FAST_LIBS)" $$($(1)_EXTRA_ENV)
$(1)_VIEWS   = $$(filter $(BUILD)/%,$$($(1)_LIBS) $$($(1)_FAST_LIBS) $$($(1)_LEFS) $$($(1)_STAGE_INPUTS))
$(1)_COMMON := flow/common/setup.tcl flow/common/procs.tcl $(wildcard $(PNR_HOOKS)/*.tcl) \
               $(filter-out flow/$(1)/eco.tcl flow/$(1)/picture.tcl,$(wildcard flow/$(1)/*.tcl))

$$($(1)_DIR)/stamps/1_synth: $$($(1)_SOURCES) $$($(1)_SDC) $$($(1)_SDC_SOURCES) $(SYNTH_SCRIPT) $$(filter $(BUILD)/%,$$($(1)_LIBS) $$($(1)_LEFS)) FORCE
	$$(call write_stamp,$$($(1)_LIBS) $$($(1)_LEFS) $(SYNTH_DONT_USE) $$($(1)_BLACKBOXES) $$($(1)_SYNTH_KEEP))

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/stamps/1_synth
	@mkdir -p $$($(1)_DIR)/logs
	@echo "$(1): 1_synth"
	@SYNTH_TOP=$(1) SYNTH_OUT=$$($(1)_DIR)/synth SYNTH_THREADS=$(PD_THREADS) \
	SYNTH_LIBS="$$($(1)_LIBS)" SYNTH_LEFS="$$($(1)_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SOURCES="$$($(1)_SOURCES)" SYNTH_INCLUDE=rtl SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	SYNTH_SDC=$$($(1)_SDC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_KEEP="$$($(1)_SYNTH_KEEP)" \
	  $(SYNTH_RUN) > $$($(1)_DIR)/logs/1_synth.log 2>&1 || { tail -30 $$($(1)_DIR)/logs/1_synth.log; exit 1; }
	@cp $$($(1)_DIR)/synth/$(1).v $$@
	@mkdir -p $$($(1)_DIR)/reports
	@tclsh flow/common/unit_cells.tcl $$@ $$($(1)_DIR)/reports/1_synth_units.txt "$(SRAM_MASTER) $$($(1)_BLACKBOXES)"

$$($(1)_DIR)/stamps/2_floorplan: $$($(1)_DIR)/1_synth.v $$($(1)_SDC) $$($(1)_SDC_SOURCES) $$($(1)_COMMON) $$($(1)_VIEWS) flow/common/floorplan.tcl flow/common/scan.tcl flow/common/spares.tcl flow/common/spares_trial.tcl flow/common/ports.tcl FORCE
	$$(call write_stamp,$$($(1)_ENV))

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/stamps/2_floorplan
	$$(call run_stage,$(1),2_floorplan,floorplan.tcl)

$$($(1)_DIR)/stamps/3_1_gplace: $$($(1)_DIR)/2_floorplan.odb $$($(1)_SDC) $$($(1)_SDC_SOURCES) $$($(1)_COMMON) $$($(1)_VIEWS) flow/common/gplace.tcl flow/common/scan.tcl FORCE
	$$(call write_stamp,$$($(1)_ENV))

$$($(1)_DIR)/3_1_gplace.odb: $$($(1)_DIR)/stamps/3_1_gplace
	$$(call run_stage,$(1),3_1_gplace,gplace.tcl)

$$($(1)_DIR)/stamps/3_place: $$($(1)_DIR)/3_1_gplace.odb $$($(1)_SDC) $$($(1)_SDC_SOURCES) $$($(1)_COMMON) $$($(1)_VIEWS) flow/common/place.tcl FORCE
	$$(call write_stamp,$$($(1)_ENV))

$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/stamps/3_place
	$$(call run_stage,$(1),3_place,place.tcl)

$$($(1)_DIR)/stamps/4_cts: $$($(1)_DIR)/3_place.odb $$($(1)_SDC) $$($(1)_SDC_SOURCES) $$($(1)_COMMON) $$($(1)_VIEWS) flow/common/cts.tcl flow/common/scan.tcl flow/common/spares.tcl FORCE
	$$(call write_stamp,$$($(1)_ENV))

$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/stamps/4_cts
	$$(call run_stage,$(1),4_cts,cts.tcl)

$$($(1)_DIR)/stamps/5_1_grt: $$($(1)_DIR)/4_cts.odb $$($(1)_SDC) $$($(1)_SDC_SOURCES) $$($(1)_COMMON) $$($(1)_VIEWS) flow/common/grt.tcl FORCE
	$$(call write_stamp,$$($(1)_ENV))

$$($(1)_DIR)/5_1_grt.odb: $$($(1)_DIR)/stamps/5_1_grt
	$$(call run_stage,$(1),5_1_grt,grt.tcl)

$$($(1)_DIR)/stamps/5_2_route: $$($(1)_DIR)/5_1_grt.odb $$($(1)_COMMON) flow/common/route.tcl FORCE
	$$(call write_stamp,$$($(1)_ENV))

$$($(1)_DIR)/5_2_route.odb: $$($(1)_DIR)/stamps/5_2_route
	$$(call run_stage,$(1),5_2_route,route.tcl)

$$($(1)_DIR)/stamps/5_3_eco: $$($(1)_DIR)/5_2_route.odb $$($(1)_SDC) $$($(1)_SDC_SOURCES) $$($(1)_COMMON) $$($(1)_VIEWS) flow/common/eco.tcl flow/$(1)/eco.tcl FORCE
	$$(call write_stamp,$$($(1)_ENV))

$$($(1)_DIR)/5_3_eco.odb: $$($(1)_DIR)/stamps/5_3_eco
	$$(call run_stage,$(1),5_3_eco,eco.tcl)

$$($(1)_DIR)/stamps/6_final: $$($(1)_DIR)/5_3_eco.odb $$($(1)_SDC) $$($(1)_SDC_SOURCES) $$($(1)_COMMON) $$($(1)_VIEWS) flow/common/final.tcl FORCE
	$$(call write_stamp,$$($(1)_ENV))

$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/stamps/6_final
	$$(call run_stage,$(1),6_final,final.tcl)

$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.odb $$($(1)_GDS) flow/common/gds_dates.py
	@echo "$(1): GDS"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $$($(1)_DIR)/klayout.lyt --lef-files $$($(1)_LEFS) --reference-dir $$($(1)_DIR) \
	  > $$($(1)_DIR)/logs/6_gds.log 2>&1
	@GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(PIN) klayout -zz -rd design_name=$(1) -rd in_def=$$($(1)_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS) $$($(1)_GDS)" -rd seal_file="" -rd out_file=$$@ -rd tech_file=$$($(1)_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $$($(1)_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/6_gds.log; exit 1; }
	@$(PIN) klayout -zz -rd gds_file=$$@ -r flow/common/gds_dates.py >> $$($(1)_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/6_gds.log; exit 1; }

# Views, one session a corner; the slow one also writes the abstract
$$($(1)_DIR)/abstract/$(1)_%.lib: $$($(1)_DIR)/6_final.odb $$($(1)_VIEW_SDC) $$($(1)_SDC_SOURCES) flow/common/views.tcl flow/common/clock_insertion.tcl
	@echo "$(1): $$* views"
	@mkdir -p $$(@D)
	@$$($(1)_ENV) CORNERS=$$* LIB_FILES="$$($$*_VIEW_LIBS) $(SRAM_LIB)" VIEW_CORNER=$$* VIEW_SDC=$$($(1)_VIEW_SDC) STAGE=views_$$* \
	  $(PNR_RUN) -threads $(PD_THREADS) -log $$($(1)_DIR)/logs/views_$$*.log flow/common/views.tcl > /dev/null 2>&1 \
	  || { tail -30 $$($(1)_DIR)/logs/views_$$*.log; exit 1; }

$$($(1)_DIR)/abstract/$(1).lef $$($(1)_DIR)/abstract/$(1)_clock.txt: $$($(1)_DIR)/abstract/$(1)_slow.lib

$(1)-views: $$(foreach corner,slow typical fast,$$($(1)_DIR)/abstract/$(1)_$$(corner).lib) $$($(1)_DIR)/abstract/$(1).lef \
            $$($(1)_DIR)/abstract/$(1)_clock.txt

$(1)-synth: $$($(1)_DIR)/1_synth.v
$(1)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1)-gplace: $$($(1)_DIR)/3_1_gplace.odb
$(1)-place: $$($(1)_DIR)/3_place.odb
$(1)-cts: $$($(1)_DIR)/4_cts.odb
$(1)-grt: $$($(1)_DIR)/5_1_grt.odb
$(1)-route: $$($(1)_DIR)/5_2_route.odb
$(1)-eco: $$($(1)_DIR)/5_3_eco.odb
$(1)-final: $$($(1)_DIR)/6_final.odb
$(1)-gds: $$($(1)_DIR)/6_final.gds
$(1)-env:
	@echo '$$($(1)_ENV)'

$(1)-judge-%: FORCE
	@for mode in func shift; do \
	  $$($(1)_ENV) STAGE=judge JUDGE_STAGE=$$* JUDGE_MODE=$$$$mode $(PNR_RUN) -threads $(PD_THREADS) \
	    -log $$($(1)_DIR)/logs/judge_$$*_$$$$mode.log flow/common/judge.tcl > /dev/null 2>&1 \
	    || { tail -20 $$($(1)_DIR)/logs/judge_$$*_$$$$mode.log; exit 1; }; \
	  echo "$(1): $$* in $$$$mode"; cat $$($(1)_DIR)/reports/$$*.$$$$mode.corners.txt; \
	done

$(1)-picture: $$($(1)_DIR)/3_place.odb
	$$(call draw_picture,$(1),3_place,placed)
$(1)-picture-routed: $$($(1)_DIR)/6_final.odb
	$$(call draw_picture,$(1),6_final,routed)

.PHONY: $(1)-synth $(1)-floorplan $(1)-gplace $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-gds \
        $(1)-views $(1)-picture $(1)-picture-routed $(1)-env
endef

# Run one layout stage; a failed run shows the end of its log.
define run_stage
	@mkdir -p $($(1)_DIR)/logs $($(1)_DIR)/reports
	@echo "$(1): $(2)"
	@$($(1)_ENV) STAGE=$(2) $(PNR_RUN) -threads $(PD_THREADS) -log $($(1)_DIR)/logs/$(2).log \
	  flow/common/$(3) > /dev/null 2>&1 || { tail -40 $($(1)_DIR)/logs/$(2).log; exit 1; }
endef

# Draw a stage's DEF into runs/; a block may bring its own picture script
define draw_picture
	@echo "$(1): picture of $(2)"
	@$($(1)_ENV) STAGE=$(2) PICTURE=runs/$(1)_$(3).png QT_QPA_PLATFORM=offscreen \
	  $(PIN) openroad -no_splash -gui -exit $(firstword $(wildcard flow/$(1)/picture.tcl) flow/common/picture.tcl) \
	  > $($(1)_DIR)/logs/picture_$(3).log 2>&1 || { tail -20 $($(1)_DIR)/logs/picture_$(3).log; exit 1; }
endef

FORCE:
.PHONY: FORCE

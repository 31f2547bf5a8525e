# ECO on the routed top

# Inputs of one ECO, by default in eco/NAME/. ECO_NAME and ECO_DIR are set
# in the Makefile, since the tool include names targets in ECO_DIR.
ECO_SOURCE_DIR     ?= eco/$(ECO_NAME)
ECO_PATCH          ?= $(ECO_SOURCE_DIR)/rtl.patch
ECO_REGISTERS_FILE ?= $(ECO_SOURCE_DIR)/registers.txt
ECO_CLOCK_LEAVES   ?= $(ECO_SOURCE_DIR)/clock_leaves_SS.txt
ECO_SETTINGS       ?= $(wildcard $(ECO_SOURCE_DIR)/settings.tcl)
ECO_START          ?= $(BUILD)/sjp_top/6_final.odb
ECO_START_DEF       = $(patsubst %.odb,%.def,$(ECO_START))
ECO_CONFIG         ?= signoff/$(ECO_NAME).toml
ECO_FROZEN_TABLE   ?= signoff/$(ECO_NAME).frozen.toml
ECO_FROZEN_REASON  ?=
ECO_FROZEN_KEEP    ?= ports pins pin_order outline placement clock_tree
ECO_FROZEN_LAYERS  ?= V7 M8 V8 M9

# ECO_CLOCK_KEEPOUT=1 is a trial: the held clock nets of the trunk and those
# with a non-default rule are held wider while the router runs
# (flow/eco/clock_hold.tcl). Give it an ECO_DIR of its own.
ECO_CLOCK_KEEPOUT ?=

ECO_TARGETS := eco-patch eco-synth eco-cones eco-netlist eco-place eco-route eco-repair eco-final eco-gds \
               eco-frozen-table eco-power-sources eco-clock-leaves check-eco-wires layout-eco

ifneq ($(strip $(ECO_NAME)),)

ECO_SRC := $(ECO_DIR)/src
ECO_FROZEN_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv)) tests/cases/model_cases.txt

# Apply the patch to a copy of the frozen sources. A hunk that does not apply
# exactly fails the build.
$(ECO_SRC)/applied: $(ECO_PATCH) $(ECO_FROZEN_SOURCES)
	@echo "$(ECO_NAME): patch $(ECO_PATCH)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_SRC) < $(ECO_PATCH) \
	  || { echo "$(ECO_NAME): $(ECO_PATCH) does not apply"; exit 1; }
	@touch $@

eco-patch: $(ECO_SRC)/applied

# Synthesize the patched RTL with the top's own script and settings
eco_SOURCES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sjp_top_SOURCES))

$(ECO_DIR)/stamps/1_synth: $(ECO_SRC)/applied $(sjp_top_SDC) $(sjp_top_SDC_SOURCES) $(SYNTH_SCRIPT) \
                           $(filter $(BUILD)/%,$(sjp_top_LIBS) $(sjp_top_LEFS)) FORCE
	$(call write_stamp,$(sjp_top_LIBS) $(sjp_top_LEFS) $(SYNTH_DONT_USE) $(sjp_top_BLACKBOXES) $(sjp_top_SYNTH_KEEP) \
	  $(shell cat $(eco_SOURCES) 2>/dev/null | sha256sum))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/stamps/1_synth
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "$(ECO_NAME): 1_synth"
	@SYNTH_TOP=sjp_top SYNTH_OUT=$(ECO_DIR)/synth SYNTH_THREADS=$(PD_THREADS) \
	SYNTH_LIBS="$(sjp_top_LIBS)" SYNTH_LEFS="$(sjp_top_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SOURCES="$(eco_SOURCES)" SYNTH_INCLUDE=$(ECO_SRC)/rtl SYNTH_BLACKBOXES="$(sjp_top_BLACKBOXES)" \
	SYNTH_SDC=$(sjp_top_SDC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_KEEP="$(sjp_top_SYNTH_KEEP)" \
	  $(SYNTH_RUN) > $(ECO_DIR)/logs/1_synth.log 2>&1 || { tail -30 $(ECO_DIR)/logs/1_synth.log; exit 1; }
	@cp $(ECO_DIR)/synth/sjp_top.v $@
	@tclsh flow/common/unit_cells.tcl $@ $(ECO_DIR)/reports/1_synth_units.txt "$(SRAM_MASTER) $(sjp_top_BLACKBOXES)"

eco-synth: $(ECO_DIR)/1_synth.v

# Registers whose next state the patch changes, and the new ones, one name
# pattern a line
ECO_REGISTERS := $(if $(wildcard $(ECO_REGISTERS_FILE)),$(shell sed -e 's/#.*//' $(ECO_REGISTERS_FILE)))

# Stages on the routed start, under the top's own settings
eco_DIR := $(ECO_DIR)
eco_ENV = $(subst BLOCK_DIR=$(BUILD)/sjp_top ,BLOCK_DIR=$(ECO_DIR) ,$(sjp_top_ENV)) \
          ECO_START=$(ECO_START) ECO_CONES=$(ECO_DIR)/cones.tcl ECO_CLOCK_LEAVES=$(ECO_CLOCK_LEAVES) \
          ECO_SETTINGS=$(ECO_SETTINGS) $(if $(ECO_CLOCK_KEEPOUT),ECO_CLOCK_KEEPOUT=$(ECO_CLOCK_KEEPOUT))
ECO_FLOW := flow/common/setup.tcl flow/common/procs.tcl flow/common/scan.tcl $(wildcard flow/sjp_top/*.tcl) \
            $(wildcard flow/eco/*.tcl) $(ECO_SETTINGS) $(wildcard $(PNR_HOOKS)/*.tcl)

$(ECO_DIR)/cones.tcl: $(ECO_DIR)/1_synth.v scripts/eco_cones $(ECO_REGISTERS_FILE) $(sjp_top_LEFS)
	@test -n "$(strip $(ECO_REGISTERS))" || { echo "$(ECO_NAME): no register in $(ECO_REGISTERS_FILE)"; exit 1; }
	@$(PYTHON_EXE) scripts/eco_cones --netlist $< $(foreach lef,$(sjp_top_LEFS),--lef $(lef)) \
	  $(foreach register,$(ECO_REGISTERS),--register '$(register)') --out $@ > $(ECO_DIR)/logs/cones.log \
	  || { cat $(ECO_DIR)/logs/cones.log; exit 1; }
	@cat $(ECO_DIR)/logs/cones.log

eco-cones: $(ECO_DIR)/cones.tcl

$(ECO_DIR)/stamps/eco_1_netlist: $(ECO_DIR)/cones.tcl $(ECO_START) $(wildcard $(ECO_CLOCK_LEAVES)) $(ECO_FLOW) \
                                 $(sjp_top_SDC) $(sjp_top_SDC_SOURCES) $(sjp_top_VIEWS) FORCE
	$(call write_stamp,$(eco_ENV))

$(ECO_DIR)/eco_1_netlist.odb: $(ECO_DIR)/stamps/eco_1_netlist
	$(call run_stage,eco,eco_1_netlist,../eco/netlist.tcl)

# Start layout work only once the patched netlist is proved equal to the
# new synthesis (eco-equiv in the tool include)
$(ECO_DIR)/stamps/eco_2_place: $(ECO_DIR)/eco_1_netlist.odb $(ECO_DIR)/equiv/passed $(ECO_FLOW) FORCE
	$(call write_stamp,$(eco_ENV))

$(ECO_DIR)/eco_2_place.odb: $(ECO_DIR)/stamps/eco_2_place
	$(call run_stage,eco,eco_2_place,../eco/place.tcl)

$(ECO_DIR)/stamps/5_2_route: $(ECO_DIR)/eco_2_place.odb $(ECO_FLOW) FORCE
	$(call write_stamp,$(eco_ENV))

$(ECO_DIR)/5_2_route.odb: $(ECO_DIR)/stamps/5_2_route
	$(call run_stage,eco,5_2_route,../eco/route.tcl)

# Repair with the top's own ECO steps, then fill and the final stage unchanged
$(ECO_DIR)/stamps/5_3_eco: $(ECO_DIR)/5_2_route.odb $(ECO_FLOW) $(sjp_top_SDC) $(sjp_top_SDC_SOURCES) FORCE
	$(call write_stamp,$(eco_ENV))

$(ECO_DIR)/5_3_eco.odb: $(ECO_DIR)/stamps/5_3_eco
	$(call run_stage,eco,5_3_eco,../eco/repair.tcl)

$(ECO_DIR)/stamps/6_final: $(ECO_DIR)/5_3_eco.odb $(ECO_FLOW) flow/common/final.tcl $(sjp_top_SDC) $(sjp_top_SDC_SOURCES) FORCE
	$(call write_stamp,$(eco_ENV))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/stamps/6_final
	$(call run_stage,eco,6_final,final.tcl)

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb $(sjp_top_GDS) flow/common/gds_dates.py
	@echo "$(ECO_NAME): GDS"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_DIR)/klayout.lyt --lef-files $(sjp_top_LEFS) --reference-dir $(ECO_DIR) \
	  > $(ECO_DIR)/logs/6_gds.log 2>&1
	@GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(PIN) klayout -zz -rd design_name=sjp_top -rd in_def=$(ECO_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(sjp_top_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(ECO_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/6_gds.log; exit 1; }
	@$(PIN) klayout -zz -rd gds_file=$@ -r flow/common/gds_dates.py >> $(ECO_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/6_gds.log; exit 1; }

eco-netlist: $(ECO_DIR)/eco_1_netlist.odb
eco-place: $(ECO_DIR)/eco_2_place.odb
eco-route: $(ECO_DIR)/5_2_route.odb
eco-repair: $(ECO_DIR)/5_3_eco.odb
eco-final: $(ECO_DIR)/6_final.odb
eco-gds: $(ECO_DIR)/6_final.gds

# Write the leaf table anew from the start's sign-off outputs
eco-clock-leaves:
	@$(MAKE) --no-print-directory check-clock-report SIGNOFF_CORNERS=SS CHECKS_DIR=$(ECO_DIR)/leaves
	@mkdir -p $(dir $(ECO_CLOCK_LEAVES))
	@{ echo "# Generated by make eco-clock-leaves (scripts/clock_report.tcl) from the start's sign-off outputs; do not edit"; \
	   cat $(ECO_DIR)/leaves/clock/clock_leaves_SS.txt; } > $(ECO_CLOCK_LEAVES)
	@echo "eco-clock-leaves: $(ECO_CLOCK_LEAVES)"

# Write the [frozen] table of the ECO's sign-off, with the registers that
# the patch adds and the cells that it sweeps under except
eco-frozen-table: $(ECO_DIR)/eco_1_netlist.odb
	@test -n "$(ECO_FROZEN_REASON)" || { echo "$(ECO_NAME): give the reason for the exceptions in ECO_FROZEN_REASON"; exit 1; }
	@$(PYTHON_EXE) scripts/frozen_table --report $(ECO_DIR)/reports/eco_netlist.txt \
	  --start $(ECO_START_DEF) --keep $(ECO_FROZEN_KEEP) --layers $(ECO_FROZEN_LAYERS) \
	  --generator "make eco-frozen-table ECO_NAME=$(ECO_NAME) (scripts/frozen_table)" \
	  --reason "$(ECO_FROZEN_REASON)" --out $(ECO_FROZEN_TABLE)

# Write the bump sources of the ECO's sign-off from its final DEF
eco-power-sources: $(ECO_DIR)/6_final.odb
	@POWER_DEF=$(ECO_DIR)/6_final.def POWER_CONFIG=$(ECO_CONFIG) CELL_LEFS="$(sjp_top_LEFS)" \
	  $(PIN) openroad -no_splash -exit flow/common/power_sources.tcl > $(ECO_DIR)/logs/power_sources.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/power_sources.log; exit 1; }
	@tail -1 $(ECO_DIR)/logs/power_sources.log

# Check that every clock net which the ECO does not route keeps the start's wiring
check-eco-wires: | $(CHECKS_DIR)
	$(CHECKS_PIN) $(PYTHON) scripts/eco_wires --start $(ECO_START_DEF) --final $(ECO_DIR)/6_final.def \
	  --routed $(ECO_DIR)/reports/eco_routed_nets.txt --routed $(ECO_DIR)/reports/eco_repair_nets.txt \
	  --report $(CHECKS_DIR)/eco_wires.txt

# Take the ECO from the routed start to GDS, with its picture
layout-eco: $(ECO_DIR)/6_final.gds eco-frozen-table
	@echo "$(ECO_NAME): picture of 6_final"
	@$(eco_ENV) STAGE=6_final PICTURE=runs/$(ECO_NAME)_routed.png QT_QPA_PLATFORM=offscreen \
	  $(PIN) openroad -no_splash -gui -exit flow/eco/picture.tcl > $(ECO_DIR)/logs/picture_routed.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/picture_routed.log; exit 1; }

else

$(ECO_TARGETS):
	@echo "$@: no ECO named; give ECO_NAME (and its patch and register list in eco/NAME/, or ECO_PATCH and ECO_REGISTERS_FILE)"
	@exit 1

endif

.PHONY: $(ECO_TARGETS)

# Worst setup paths into edge 13 (the combine stage's registers), flat at
# SS, on the top's sign-off outputs, and the worst of them from JOIN. A
# report for the run records; it judges nothing.
report-edge13: | $(CHECKS_DIR)
	$(FLAT_ENV) FLAT_LEVEL=flat FLAT_MODE=func FLAT_CORNERS=SS FLAT_CONFIG=signoff/sjp_top.toml \
	  FLAT_TOP_DIR=$(SIGNOFF_OUT)/sjp_top EDGE_FROM='u_control.join_inner*' \
	  FLAT_REPORTS=$(CHECKS_DIR)/edge/sjp_top $(CHECKS_PIN) $(STA) -no_init -no_splash -exit scripts/edge_paths.tcl
	@cat $(CHECKS_DIR)/edge/sjp_top/edge13_SS.txt

.PHONY: report-edge13

# A clock net rewired outside the ECO's list must fail the wiring check, and
# the same layouts pass once the net is listed
ECO_WIRES_CASES := tests/cases/eco_wires
check-eco-wires-cases: | $(CHECKS_DIR)
	@if $(PYTHON) scripts/eco_wires --start $(ECO_WIRES_CASES)/start.def --final $(ECO_WIRES_CASES)/final.def \
	     --routed $(ECO_WIRES_CASES)/routed.txt --report $(CHECKS_DIR)/eco_wires_case.txt > $(CHECKS_DIR)/eco_wires_case.log 2>&1; then \
	  cat $(CHECKS_DIR)/eco_wires_case.log; echo "a clock net rewired outside the list passed"; exit 1; fi
	@grep -q "^FAIL 1 clock nets rewired that the ECO does not route, such as \['leaf_kept'\]" $(CHECKS_DIR)/eco_wires_case.log || \
	  { cat $(CHECKS_DIR)/eco_wires_case.log; echo "it failed for another reason"; exit 1; }
	@echo "fails as it must: leaf_kept rewired outside the list"
	@$(PYTHON) scripts/eco_wires --start $(ECO_WIRES_CASES)/start.def --final $(ECO_WIRES_CASES)/final.def \
	  --routed $(ECO_WIRES_CASES)/routed_all.txt --report $(CHECKS_DIR)/eco_wires_case_all.txt > /dev/null \
	  || { echo "the listed case failed"; exit 1; }
	@echo "passes with leaf_kept listed"

.PHONY: check-eco-wires-cases

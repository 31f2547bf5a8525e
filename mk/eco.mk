# Release 1.2: outer joins, a functional ECO on release 1.1's routed top

ECO_PATCH := eco/outer_join.patch
# ECO_CLOCK_KEEPOUT=1 is a trial, off in releases: the held clock nets of the
# trunk and those with a non-default rule are held wider while the router
# runs (flow/sjp_top_outer/clock_hold.tcl). Give it an ECO_DIR of its own.
ECO_CLOCK_KEEPOUT ?=
ECO_SRC   := $(ECO_DIR)/src
ECO_FROZEN_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv)) tests/cases/model_cases.txt

# Apply the patch to a copy of the frozen sources. A hunk that does not apply
# exactly fails the build.
$(ECO_SRC)/applied: $(ECO_PATCH) $(ECO_FROZEN_SOURCES)
	@echo "sjp_top_outer: patch"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_SRC) < $(ECO_PATCH) \
	  || { echo "sjp_top_outer: $(ECO_PATCH) does not apply"; exit 1; }
	@touch $@

eco-patch: $(ECO_SRC)/applied

# Synthesis of the patched RTL with the frozen script and settings
sjp_top_outer_SOURCES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sjp_top_SOURCES))

$(ECO_DIR)/stamps/1_synth: $(ECO_SRC)/applied $(sjp_top_SDC) $(sjp_top_SDC_SOURCES) $(SYNTH_SCRIPT) \
                           $(filter $(BUILD)/%,$(sjp_top_LIBS) $(sjp_top_LEFS)) FORCE
	$(call write_stamp,$(sjp_top_LIBS) $(sjp_top_LEFS) $(SYNTH_DONT_USE) $(sjp_top_BLACKBOXES) \
	  $(shell cat $(sjp_top_outer_SOURCES) 2>/dev/null | sha256sum))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/stamps/1_synth
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "sjp_top_outer: 1_synth"
	@SYNTH_TOP=sjp_top SYNTH_OUT=$(ECO_DIR)/synth SYNTH_THREADS=$(PD_THREADS) \
	SYNTH_LIBS="$(sjp_top_LIBS)" SYNTH_LEFS="$(sjp_top_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SOURCES="$(sjp_top_outer_SOURCES)" SYNTH_INCLUDE=$(ECO_SRC)/rtl SYNTH_BLACKBOXES="$(sjp_top_BLACKBOXES)" \
	SYNTH_SDC=$(sjp_top_SDC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	  $(SYNTH_RUN) > $(ECO_DIR)/logs/1_synth.log 2>&1 || { tail -30 $(ECO_DIR)/logs/1_synth.log; exit 1; }
	@cp $(ECO_DIR)/synth/sjp_top.v $@
	@tclsh flow/common/unit_cells.tcl $@ $(ECO_DIR)/reports/1_synth_units.txt "$(SRAM_MASTER) $(sjp_top_BLACKBOXES)"

sjp_top_outer-synth: $(ECO_DIR)/1_synth.v

.PHONY: eco-patch sjp_top_outer-synth

# Registers whose next state the patch changes, and the new ones: the APB
# decode and command registers, the control's read data, configuration
# strobes and JOIN, and the combine stage's mask, count and shift bits
ECO_REGISTERS := u_apb.command_* u_apb.apb_pready* u_apb.apb_pslverr* u_apb.waiting* u_apb.apb_prdata* \
                 u_control.read_data* u_control.config_valid* u_control.join_inner* u_control.seed_join* \
                 u_combine.stage_mask* u_combine.stage_count* u_combine.stage_shift_*

# Leaves of release 1.1's flat clock report at SS, from which the new core
# flops take their clock (make eco-clock-leaves writes it anew)
ECO_CLOCK_LEAVES := eco/clock_leaves_SS.txt

# Stages on release 1.1's routed top, under the top's own settings
ECO_START := $(BUILD)/sjp_top/6_final.odb
sjp_top_outer_DIR := $(ECO_DIR)
sjp_top_outer_ENV = $(subst BLOCK_DIR=$(BUILD)/sjp_top ,BLOCK_DIR=$(ECO_DIR) ,$(sjp_top_ENV)) \
                    ECO_START=$(ECO_START) ECO_CONES=$(ECO_DIR)/cones.tcl ECO_CLOCK_LEAVES=$(ECO_CLOCK_LEAVES) \
                    $(if $(ECO_CLOCK_KEEPOUT),ECO_CLOCK_KEEPOUT=$(ECO_CLOCK_KEEPOUT))
ECO_FLOW := flow/common/setup.tcl flow/common/procs.tcl flow/common/scan.tcl $(wildcard flow/sjp_top/*.tcl) \
            $(wildcard flow/sjp_top_outer/*.tcl) $(wildcard $(PNR_HOOKS)/*.tcl)

$(ECO_DIR)/cones.tcl: $(ECO_DIR)/1_synth.v scripts/eco_cones $(sjp_top_LEFS)
	@$(PYTHON_EXE) scripts/eco_cones --netlist $< $(foreach lef,$(sjp_top_LEFS),--lef $(lef)) \
	  $(foreach register,$(ECO_REGISTERS),--register '$(register)') --out $@ > $(ECO_DIR)/logs/cones.log \
	  || { cat $(ECO_DIR)/logs/cones.log; exit 1; }
	@cat $(ECO_DIR)/logs/cones.log

$(ECO_DIR)/stamps/eco_1_netlist: $(ECO_DIR)/cones.tcl $(ECO_START) $(ECO_CLOCK_LEAVES) $(ECO_FLOW) \
                                 $(sjp_top_SDC) $(sjp_top_SDC_SOURCES) $(sjp_top_VIEWS) FORCE
	$(call write_stamp,$(sjp_top_outer_ENV))

$(ECO_DIR)/eco_1_netlist.odb: $(ECO_DIR)/stamps/eco_1_netlist
	$(call run_stage,sjp_top_outer,eco_1_netlist,../sjp_top_outer/netlist.tcl)

# Layout work starts only once the patched netlist is proved equal to the
# new synthesis (eco-equiv in the tool include)
$(ECO_DIR)/stamps/eco_2_place: $(ECO_DIR)/eco_1_netlist.odb $(ECO_DIR)/equiv/passed $(ECO_FLOW) FORCE
	$(call write_stamp,$(sjp_top_outer_ENV))

$(ECO_DIR)/eco_2_place.odb: $(ECO_DIR)/stamps/eco_2_place
	$(call run_stage,sjp_top_outer,eco_2_place,../sjp_top_outer/place.tcl)

$(ECO_DIR)/stamps/5_2_route: $(ECO_DIR)/eco_2_place.odb $(ECO_FLOW) FORCE
	$(call write_stamp,$(sjp_top_outer_ENV))

$(ECO_DIR)/5_2_route.odb: $(ECO_DIR)/stamps/5_2_route
	$(call run_stage,sjp_top_outer,5_2_route,../sjp_top_outer/route.tcl)

# Then the top's own ECO repair and fill, and the final stage unchanged
$(ECO_DIR)/stamps/5_3_eco: $(ECO_DIR)/5_2_route.odb $(ECO_FLOW) $(sjp_top_SDC) $(sjp_top_SDC_SOURCES) FORCE
	$(call write_stamp,$(sjp_top_outer_ENV))

$(ECO_DIR)/5_3_eco.odb: $(ECO_DIR)/stamps/5_3_eco
	$(call run_stage,sjp_top_outer,5_3_eco,../sjp_top_outer/repair.tcl)

$(ECO_DIR)/stamps/6_final: $(ECO_DIR)/5_3_eco.odb $(ECO_FLOW) flow/common/final.tcl $(sjp_top_SDC) $(sjp_top_SDC_SOURCES) FORCE
	$(call write_stamp,$(sjp_top_outer_ENV))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/stamps/6_final
	$(call run_stage,sjp_top_outer,6_final,final.tcl)

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb $(sjp_top_GDS) flow/common/gds_dates.py
	@echo "sjp_top_outer: GDS"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_DIR)/klayout.lyt --lef-files $(sjp_top_LEFS) --reference-dir $(ECO_DIR) \
	  > $(ECO_DIR)/logs/6_gds.log 2>&1
	@GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(PIN) klayout -zz -rd design_name=sjp_top -rd in_def=$(ECO_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(sjp_top_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(ECO_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/6_gds.log; exit 1; }
	@$(PIN) klayout -zz -rd gds_file=$@ -r flow/common/gds_dates.py >> $(ECO_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/6_gds.log; exit 1; }

sjp_top_outer-netlist: $(ECO_DIR)/eco_1_netlist.odb
sjp_top_outer-place: $(ECO_DIR)/eco_2_place.odb
sjp_top_outer-route: $(ECO_DIR)/5_2_route.odb
sjp_top_outer-eco: $(ECO_DIR)/5_3_eco.odb
sjp_top_outer-final: $(ECO_DIR)/6_final.odb
sjp_top_outer-gds: $(ECO_DIR)/6_final.gds

.PHONY: sjp_top_outer-netlist sjp_top_outer-place sjp_top_outer-route sjp_top_outer-eco sjp_top_outer-final sjp_top_outer-gds

# Write the leaf table anew from release 1.1's sign-off outputs
eco-clock-leaves:
	@$(MAKE) --no-print-directory check-clock-report SIGNOFF_CORNERS=SS CHECKS_DIR=$(BUILD)/eco_leaves
	@{ echo "# Generated by make eco-clock-leaves (scripts/clock_report.tcl) from release 1.1's sign-off outputs; do not edit"; \
	   cat $(BUILD)/eco_leaves/clock/clock_leaves_SS.txt; } > $(ECO_CLOCK_LEAVES)
	@echo "eco-clock-leaves: $(ECO_CLOCK_LEAVES)"

.PHONY: eco-clock-leaves

# The [frozen] table of the ECO's sign-off, with the registers that the
# patch adds and the cells of the old cones that it sweeps under except
ECO_FROZEN_TABLE := signoff/sjp_top_outer.frozen.toml
sjp_top_outer-frozen-table: $(ECO_DIR)/eco_1_netlist.odb
	@$(PYTHON_EXE) scripts/frozen_table --report $(ECO_DIR)/reports/eco_netlist.txt \
	  --start $(BUILD)/sjp_top/6_final.def --keep ports pins pin_order outline placement clock_tree \
	  --layers V7 M8 V8 M9 --generator "make sjp_top_outer-frozen-table (scripts/frozen_table)" \
	  --reason "the patch adds the JOIN register and its command and capture bits, which release 1.1's clock tree did not clock, and sweeps the gates of the changed registers' old fan-in cones, hold and repair buffers among them" \
	  --out $(ECO_FROZEN_TABLE)

.PHONY: sjp_top_outer-frozen-table

# Bump sources of the ECO's sign-off, written from its final DEF like the top's
sjp_top_outer-power-sources: $(ECO_DIR)/6_final.odb
	@POWER_DEF=$(ECO_DIR)/6_final.def POWER_CONFIG=signoff/sjp_top_outer.toml CELL_LEFS="$(sjp_top_LEFS)" \
	  $(PIN) openroad -no_splash -exit flow/common/power_sources.tcl > $(ECO_DIR)/logs/power_sources.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/power_sources.log; exit 1; }
	@tail -1 $(ECO_DIR)/logs/power_sources.log

# Every clock net that the ECO does not route keeps release 1.1's wiring
check-eco-wires: | $(CHECKS_DIR)
	$(CHECKS_PIN) $(PYTHON) scripts/eco_wires --start $(BUILD)/sjp_top/6_final.def --final $(ECO_DIR)/6_final.def \
	  --routed $(ECO_DIR)/reports/eco_routed_nets.txt --routed $(ECO_DIR)/reports/eco_repair_nets.txt \
	  --report $(CHECKS_DIR)/eco_wires.txt

# The ECO from release 1.1's routed top to GDS, with its picture
layout-outer: $(ECO_DIR)/6_final.gds sjp_top_outer-frozen-table
	$(call draw_picture,sjp_top_outer,6_final,routed)

.PHONY: sjp_top_outer-power-sources check-eco-wires layout-outer

# Continuous integration of the patched design: the patch must apply, and the
# lock, design, bench and coverage checks of its configuration pass. Its
# mutants (about 7 minutes on 4 jobs) run in make signoff, to keep CI near
# 20 minutes.
ci-signoff-outer:
	$(MAKE) --no-print-directory eco-patch
	$(SIGNOFF) run signoff/sjp_top_outer.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) \
	  --out $(CI_DIR)/top_outer

CI_STEPS += ci-signoff-outer

.PHONY: ci-signoff-outer

# Worst setup path into edge 13 (the combine stage's registers), flat at SS,
# on release 1.1's top and on the ECO'd top, and from JOIN on the latter.
# A report for the run record; it judges nothing.
report-edge13: | $(CHECKS_DIR)
	$(FLAT_ENV) FLAT_LEVEL=flat FLAT_MODE=func FLAT_CORNERS=SS FLAT_CONFIG=signoff/sjp_top.toml \
	  FLAT_TOP_DIR=$(SIGNOFF_OUT)/sjp_top FLAT_WORK=$(CHECKS_DIR)/flat_release_1.1 \
	  FLAT_REPORTS=$(CHECKS_DIR)/edge/sjp_top $(CHECKS_PIN) $(STA) -no_init -no_splash -exit scripts/edge_paths.tcl
	$(FLAT_ENV) FLAT_LEVEL=flat FLAT_MODE=func FLAT_CORNERS=SS FLAT_CONFIG=signoff/sjp_top_outer.toml \
	  FLAT_TOP_DIR=$(SIGNOFF_OUT)/sjp_top_outer EDGE_FROM='u_control.join_inner*' \
	  FLAT_REPORTS=$(CHECKS_DIR)/edge/sjp_top_outer $(CHECKS_PIN) $(STA) -no_init -no_splash -exit scripts/edge_paths.tcl
	@cat $(CHECKS_DIR)/edge/sjp_top/edge13_SS.txt $(CHECKS_DIR)/edge/sjp_top_outer/edge13_SS.txt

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

CI_STEPS += check-eco-wires-cases

.PHONY: check-eco-wires-cases

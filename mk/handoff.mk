# Hand-off views for chip integration

# Inputs: the routed databases and the sign-off run of both levels
HANDOFF_BUILD         ?= $(BUILD)
HANDOFF_SIGNOFF       ?= $(HANDOFF_BUILD)/signoff
HANDOFF_TOP_DB        ?= $(HANDOFF_BUILD)/sjp_top/6_final.odb
HANDOFF_TOP_GDS       ?= $(HANDOFF_BUILD)/sjp_top/6_final.gds
HANDOFF_PARTITION_DB  ?= $(HANDOFF_BUILD)/sjp_partition/6_final.odb
HANDOFF_PARTITION_GDS ?= $(HANDOFF_BUILD)/sjp_partition/6_final.gds
HANDOFF_PARTITION_VIEWS ?= $(HANDOFF_BUILD)/sjp_partition/abstract
HANDOFF_TOP_SIGNOFF   ?= $(HANDOFF_SIGNOFF)/sjp_top
HANDOFF_PARTITION_SIGNOFF ?= $(HANDOFF_SIGNOFF)/sjp_partition

# Name of the sign-off run, recorded in the manifest (S6, say)
HANDOFF_RUN ?=

# Outputs
HANDOFF_DIR       ?= $(BUILD)/handoff
HANDOFF_WORK      ?= $(BUILD)/handoff_work
HANDOFF_CHECK_DIR ?= $(HANDOFF_WORK)/check

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
handoff_role     = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
handoff_libs     = $(if $(filter SS,$(1)),$(SLOW_LIBS),$(if $(filter TT,$(1)),$(TYPICAL_LIBS),$(FAST_LIBS)))

HANDOFF_TOP       := $(HANDOFF_DIR)/sjp_top
HANDOFF_PARTITION := $(HANDOFF_DIR)/sjp_partition
HANDOFF_LOGS      := $(HANDOFF_WORK)/logs

# Copies: the partition's views that the top was signed off with, and the
# parasitics that each sign-off run extracted
define handoff_copies
$(HANDOFF_PARTITION)/sjp_partition_$(1).lib: $(HANDOFF_PARTITION_VIEWS)/sjp_partition_$(call handoff_role,$(1)).lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_TOP)/sjp_top_$(1).spef: $(HANDOFF_TOP_SIGNOFF)/parasitics/$(1).spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_PARTITION)/sjp_partition_$(1).spef: $(HANDOFF_PARTITION_SIGNOFF)/parasitics/$(1).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copies,$(corner))))

$(HANDOFF_PARTITION)/sjp_partition.lef: $(HANDOFF_PARTITION_VIEWS)/sjp_partition.lef $(HANDOFF_PARTITION)/sjp_partition.v \
                                        scripts/handoff_lef
	@mkdir -p $(HANDOFF_LOGS)
	$(CHECKS_PIN) $(PYTHON) scripts/handoff_lef --lef $< \
	  --netlist $(HANDOFF_PARTITION)/sjp_partition.v --top sjp_partition --signal-layers "M4 M5 M6" \
	  --obstruct "M1 M2 M3 M4 M5 M6" --supply-layer M6 > $(HANDOFF_LOGS)/sjp_partition_lef.log 2>&1 \
	  || { cat $(HANDOFF_LOGS)/sjp_partition_lef.log; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/sjp_partition_lef.log
	cp $< $@

# Partition: netlists, from its own session
$(HANDOFF_PARTITION)/sjp_partition.v $(HANDOFF_PARTITION)/sjp_partition.pg.v &: $(HANDOFF_PARTITION_DB) flow/common/handoff_views.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "handoff: sjp_partition netlists"
	@FLOW_DIR=flow HANDOFF_LEVEL=sjp_partition HANDOFF_CORNER=SS HANDOFF_OUT=$(@D) HANDOFF_WRITE=netlist \
	  HANDOFF_DB=$(HANDOFF_PARTITION_DB) \
	  $(PNR_RUN) -threads $(PD_THREADS) -log $(HANDOFF_LOGS)/sjp_partition_netlist.log flow/common/handoff_views.tcl \
	  > /dev/null 2>&1 || { tail -30 $(HANDOFF_LOGS)/sjp_partition_netlist.log; exit 1; }

# Top: netlists and the abstract, from the routed database
$(HANDOFF_TOP)/sjp_top.v $(HANDOFF_TOP)/sjp_top.pg.v $(HANDOFF_WORK)/sjp_top.raw.lef &: $(HANDOFF_TOP_DB) flow/common/handoff_views.tcl
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	@echo "handoff: sjp_top netlists and abstract"
	@FLOW_DIR=flow HANDOFF_LEVEL=sjp_top HANDOFF_CORNER=SS HANDOFF_OUT=$(HANDOFF_TOP) HANDOFF_WRITE="netlist abstract" \
	  HANDOFF_RAW_LEF=$(HANDOFF_WORK)/sjp_top.raw.lef HANDOFF_DB=$(HANDOFF_TOP_DB) \
	  $(PNR_RUN) -threads $(PD_THREADS) -log $(HANDOFF_LOGS)/sjp_top_layout.log flow/common/handoff_views.tcl \
	  > /dev/null 2>&1 || { tail -30 $(HANDOFF_LOGS)/sjp_top_layout.log; exit 1; }

# Parasitics of both levels joined into one file a corner, for the timing model
HANDOFF_PARTITION_INSTANCES := u_partition0 u_partition1 u_partition2 u_partition3
$(HANDOFF_WORK)/sjp_top_flat_%.spef: $(HANDOFF_TOP)/sjp_top_%.spef $(HANDOFF_PARTITION)/sjp_partition_%.spef scripts/flat_spef
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "handoff: joining the parasitics of both levels at $*"
	@$(CHECKS_PIN) $(PYTHON) scripts/flat_spef --top $< --partition $(word 2,$^) \
	  --instances $(HANDOFF_PARTITION_INSTANCES) --out $@.partial > $(HANDOFF_LOGS)/sjp_top_flat_$*.spef.log 2>&1 \
	  || { cat $(HANDOFF_LOGS)/sjp_top_flat_$*.spef.log; rm -f $@.partial; exit 1; }
	@mv $@.partial $@

# Top: Liberty, one session a corner, on the netlists and parasitics of both
# levels, with the memory's typical view as the flat timing reads it
$(HANDOFF_TOP)/sjp_top_%.lib: $(HANDOFF_TOP)/sjp_top.v $(HANDOFF_PARTITION)/sjp_partition.v $(HANDOFF_WORK)/sjp_top_flat_%.spef \
    constraints/sjp_top.views.sdc constraints/sjp_top.func.sdc flow/common/handoff_views.tcl $(wildcard $(PNR_HOOKS)/handoff/timing_model.tcl)
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	@echo "handoff: sjp_top Liberty at $*"
	@FLOW_DIR=flow TOOL_HOOKS=$(PNR_HOOKS)/handoff HANDOFF_LEVEL=sjp_top HANDOFF_CORNER=$* HANDOFF_OUT=$(HANDOFF_TOP) HANDOFF_WRITE=liberty \
	  HANDOFF_NETLISTS="$(HANDOFF_PARTITION)/sjp_partition.v $(HANDOFF_TOP)/sjp_top.v" \
	  HANDOFF_LIBS="$(call handoff_libs,$*) $(SRAM_LIB)" HANDOFF_SDC=constraints/sjp_top.views.sdc \
	  HANDOFF_SPEF=$(HANDOFF_WORK)/sjp_top_flat_$*.spef \
	  $(PNR_RUN) -threads $(PD_THREADS) -log $(HANDOFF_LOGS)/sjp_top_$*.log flow/common/handoff_views.tcl \
	  > /dev/null 2>&1 || { tail -30 $(HANDOFF_LOGS)/sjp_top_$*.log; exit 1; }

# Top: the abstract. The layout tool covers every occupied layer whole, M8
# among them, and M9 too; the M9 cover is cut back to the gaps between the
# supply pins, so that the chip's pads can land on them
$(HANDOFF_TOP)/sjp_top.lef: $(HANDOFF_WORK)/sjp_top.raw.lef $(HANDOFF_TOP)/sjp_top.v scripts/handoff_lef
	@mkdir -p $(HANDOFF_LOGS)
	$(CHECKS_PIN) $(PYTHON) scripts/handoff_lef --lef $< --out $@ --netlist $(HANDOFF_TOP)/sjp_top.v --top sjp_top \
	  --signal-layers "M4 M5 M6 M7" --obstruct "M1 M2 M3 M4 M5 M6 M7 M8" --supply-layer M9 --around-supply \
	  > $(HANDOFF_LOGS)/sjp_top_lef.log 2>&1 || { cat $(HANDOFF_LOGS)/sjp_top_lef.log; rm -f $@; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/sjp_top_lef.log

# GDS of both levels; the top's must hold the partition's four times
$(HANDOFF_PARTITION)/sjp_partition.gds: $(HANDOFF_PARTITION_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/sjp_top.gds: $(HANDOFF_TOP_GDS) $(HANDOFF_PARTITION)/sjp_partition.gds scripts/handoff_gds
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(CHECKS_PIN) $(PYTHON) scripts/handoff_gds --top $< --partition $(HANDOFF_PARTITION)/sjp_partition.gds \
	  > $(HANDOFF_LOGS)/sjp_top_gds.log 2>&1 || { cat $(HANDOFF_LOGS)/sjp_top_gds.log; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/sjp_top_gds.log
	cp $< $@

# Constraints of each mode and corner, written out by the timer with every
# variable and helper resolved
define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc: $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
    constraints/$(1).$(2).sdc scripts/handoff_sdc.tcl $(if $(filter sjp_top,$(1)),$(HANDOFF_PARTITION)/sjp_partition_$(3).lib)
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $(1) constraints of $(2) at $(3)"
	@HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_ROLE=$(call handoff_role,$(3)) \
	  HANDOFF_LIBS="$(call handoff_libs,$(3)) $(if $(filter sjp_top,$(1)),$(HANDOFF_PARTITION)/sjp_partition_$(3).lib,$(SRAM_LIB))" \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
	  HANDOFF_SDC=constraints/$(1).$(2).sdc HANDOFF_OUT=$$@ \
	  $(CHECKS_PIN) $(STA) -no_init -no_splash -exit scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_$(3).sdc.log 2>&1 \
	  || { tail -30 $(HANDOFF_LOGS)/$(1)_$(2)_$(3).sdc.log; rm -f $$@; exit 1; }
endef
$(foreach level,sjp_top sjp_partition,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

HANDOFF_FILES := \
  $(foreach level,sjp_top sjp_partition,$(HANDOFF_DIR)/$(level)/$(level).gds $(HANDOFF_DIR)/$(level)/$(level).lef \
    $(HANDOFF_DIR)/$(level)/$(level).v $(HANDOFF_DIR)/$(level)/$(level).pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib $(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)/$(level).$(mode).$(corner).sdc)))

# Manifest of every file, with the commit and the sign-off runs
$(HANDOFF_DIR)/manifest.json: $(HANDOFF_FILES) scripts/handoff_manifest FORCE
	$(CHECKS_PIN) $(PYTHON) scripts/handoff_manifest --dir $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" --build-root $(HANDOFF_BUILD) \
	  --signoff sjp_top=$(HANDOFF_TOP_SIGNOFF)/report.json --signoff sjp_partition=$(HANDOFF_PARTITION_SIGNOFF)/report.json \
	  --source sjp_top/sjp_top.gds=$(HANDOFF_TOP_GDS) --source sjp_partition/sjp_partition.gds=$(HANDOFF_PARTITION_GDS) \
	  --source sjp_partition/sjp_partition.lef=$(HANDOFF_PARTITION_VIEWS)/sjp_partition.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),--source sjp_partition/sjp_partition_$(corner).lib=$(HANDOFF_PARTITION_VIEWS)/sjp_partition_$(call handoff_role,$(corner)).lib \
	    --source sjp_top/sjp_top_$(corner).spef=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef \
	    --source sjp_partition/sjp_partition_$(corner).spef=$(HANDOFF_PARTITION_SIGNOFF)/parasitics/$(corner).spef \
	    --made "sjp_top/sjp_top_$(corner).lib=write_timing_model on sjp_top.v and sjp_partition.v, constraints/sjp_top.views.sdc, sjp_top_$(corner).spef and sjp_partition_$(corner).spef joined, the inputs that carry one signal timed one by one") \
	  $(foreach level,sjp_top sjp_partition,--made "$(level)/$(level).v=write_verilog on $(HANDOFF_$(if $(filter sjp_top,$(level)),TOP,PARTITION)_DB), without cells that have no signal pin" \
	    --made "$(level)/$(level).pg.v=write_verilog -include_pwr_gnd on $(HANDOFF_$(if $(filter sjp_top,$(level)),TOP,PARTITION)_DB), every cell" \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--made "$(level)/$(level).$(mode).$(corner).sdc=write_sdc after constraints/$(level).$(mode).sdc on $(level).v and $(level)_$(corner).spef"))) \
	  --same sjp_top/sjp_top.v=$(HANDOFF_TOP_SIGNOFF)/layout/final.v \
	  --same sjp_partition/sjp_partition.v=$(HANDOFF_PARTITION_SIGNOFF)/layout/final.v \
	  --made "sjp_top/sjp_top.lef=write_abstract_lef -bloat_occupied_layers on $(HANDOFF_TOP_DB), M9 cover cut back to the gaps between the supply pins" \
	  --out $@

handoff: $(HANDOFF_DIR)/manifest.json

# The top's Liberty view against flat timing of the same layout, by port group
HANDOFF_CHECK_CORNERS ?= SS TT FF
HANDOFF_LIMIT_PS      ?= 5

# Both sides drive every input by this ramp (ps) instead of the functional
# constraints' driving cells, which the view can't take the same way. The
# buffer that those name gives about 20 ps on a short port net at SS.
HANDOFF_PORT_SLEW_PS  ?= 20
HANDOFF_FLAT_ENV = FLAT_TOP_DIR=$(HANDOFF_TOP_SIGNOFF) FLAT_PARTITION_DIR=$(HANDOFF_PARTITION_SIGNOFF) \
                   FLAT_CONFIG=signoff/sjp_top.toml FLAT_WORK=$(HANDOFF_CHECK_DIR)/flat FLOW_HOME=$(FLOW_HOME) \
                   HANDOFF_PORT_SLEW=$(HANDOFF_PORT_SLEW_PS)

# Port figures of the flat layout, one corner a session
$(HANDOFF_CHECK_DIR)/flat_%.txt: scripts/handoff_ports.tcl scripts/flat_read.tcl constraints/sjp_top.func.sdc
	@mkdir -p $(@D)
	@echo "check-handoff: flat timing at $*"
	@$(HANDOFF_FLAT_ENV) HANDOFF_SIDE=flat HANDOFF_CORNER=$* HANDOFF_FIGURES=$@.new \
	  $(CHECKS_PIN) $(STA) -no_init -no_splash -exit scripts/handoff_ports.tcl > $(@D)/flat_$*.log 2>&1 \
	  || { tail -30 $(@D)/flat_$*.log; exit 1; }
	@mv $@.new $@

# Port figures of a Liberty view: $(call handoff_view_ports,LIB,CORNER,FIGURES,LOG)
handoff_view_ports = HANDOFF_SIDE=model HANDOFF_CORNER=$(2) HANDOFF_FIGURES=$(3) HANDOFF_LIB=$(1) \
  HANDOFF_NETLIST=$(HANDOFF_TOP)/sjp_top.v HANDOFF_SDC=constraints/sjp_top.func.sdc HANDOFF_PORT_SLEW=$(HANDOFF_PORT_SLEW_PS) \
  $(CHECKS_PIN) $(STA) -no_init -no_splash -exit scripts/handoff_ports.tcl > $(4) 2>&1

check-handoff: $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_CHECK_DIR)/flat_$(corner).txt $(HANDOFF_TOP)/sjp_top_$(corner).lib) \
               $(HANDOFF_TOP)/sjp_top.v
	@status=0; for corner in $(HANDOFF_CHECK_CORNERS); do \
	  echo "check-handoff: sjp_top_$$corner.lib at $$corner"; \
	  $(call handoff_view_ports,$(HANDOFF_TOP)/sjp_top_$$corner.lib,$$corner,$(HANDOFF_CHECK_DIR)/view_$$corner.txt,$(HANDOFF_CHECK_DIR)/view_$$corner.log) \
	    || { tail -20 $(HANDOFF_CHECK_DIR)/view_$$corner.log; status=1; continue; }; \
	  $(CHECKS_PIN) $(PYTHON) scripts/handoff_compare --corner $$corner --limit $(HANDOFF_LIMIT_PS) \
	    --flat $(HANDOFF_CHECK_DIR)/flat_$$corner.txt --model $(HANDOFF_CHECK_DIR)/view_$$corner.txt \
	    --report $(HANDOFF_CHECK_DIR)/compare_$$corner.txt || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-handoff: FAIL"; else echo "check-handoff: PASS"; fi; exit $$status

# Bad inputs: at each corner, a view with one output arc made 10 ps slower;
# figures of one corner compared at another; a missing view, a view timed
# without the port slew, the partition's abstract held to the top's supply
# layer, the partition's GDS taken for the top's, and a hand-off file that is
# not its source. Each must fail its check, for the reason named.
HANDOFF_CASE_PORT ?= result_valid
HANDOFF_CASES     := tests/cases/handoff
check-handoff-cases: $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_CHECK_DIR)/flat_$(corner).txt $(HANDOFF_TOP)/sjp_top_$(corner).lib) \
                     $(HANDOFF_PARTITION)/sjp_partition.lef $(HANDOFF_PARTITION)/sjp_partition.gds $(HANDOFF_WORK)/sjp_top.raw.lef
	@set -e; cases=$(HANDOFF_CHECK_DIR)/cases; mkdir -p $$cases; \
	expect() { name=$$1; message=$$2; shift 2; \
	  if "$$@" > $$cases/$$name.log 2>&1; then cat $$cases/$$name.log; echo "$$name passed the check"; exit 1; fi; \
	  grep -q "FAIL $$message" $$cases/$$name.log || { cat $$cases/$$name.log; echo "$$name failed for another reason"; exit 1; }; \
	  echo "fails as it must: $$message"; }; \
	view() { $(call handoff_view_ports,$$1,$$2,$$3,$$4); }; \
	compare() { local status=0 report=$$cases/$$(basename $$3).compare; \
	  $(CHECKS_PIN) $(PYTHON) scripts/handoff_compare --corner $$1 --limit $(HANDOFF_LIMIT_PS) \
	    --flat $$2 --model $$3 --report $$report > /dev/null || status=$$?; \
	  cat $$report 2>/dev/null; return $$status; }; \
	compare TT $(HANDOFF_CASES)/flat_TT.txt $(HANDOFF_CASES)/view_TT.txt > $$cases/small_TT.log 2>&1 || \
	  { cat $$cases/small_TT.log; echo "the small TT figures failed the comparison"; exit 1; }; \
	echo "the small TT figures pass"; \
	expect corner_flat "$(HANDOFF_CASES)/flat_SS.txt holds figures at SS, not TT" \
	  compare TT $(HANDOFF_CASES)/flat_SS.txt $(HANDOFF_CASES)/view_TT.txt; \
	expect corner_view "$(HANDOFF_CASES)/view_FF.txt holds figures at FF, not TT" \
	  compare TT $(HANDOFF_CASES)/flat_TT.txt $(HANDOFF_CASES)/view_FF.txt; \
	for corner in $(HANDOFF_CHECK_CORNERS); do \
	  echo "check-handoff-cases: the view at $$corner"; \
	  $(PYTHON) scripts/handoff_slow_arc --lib $(HANDOFF_TOP)/sjp_top_$$corner.lib --pin $(HANDOFF_CASE_PORT) --add 10 \
	    --out $$cases/slow_arc_$$corner.lib; \
	  view $$cases/slow_arc_$$corner.lib $$corner $$cases/slow_arc_$$corner.txt $$cases/slow_arc_$${corner}_view.log \
	    || { tail -20 $$cases/slow_arc_$${corner}_view.log; exit 1; }; \
	  expect slow_arc_$$corner "result clock_to_output at $(HANDOFF_CASE_PORT)" \
	    compare $$corner $(HANDOFF_CHECK_DIR)/flat_$$corner.txt $$cases/slow_arc_$$corner.txt; \
	  expect missing_$$corner "missing $$cases/none_$$corner.lib" \
	    view $$cases/none_$$corner.lib $$corner $$cases/none_$$corner.txt /dev/stdout; \
	done; \
	expect port_slew "give the input slew" env HANDOFF_SIDE=model HANDOFF_CORNER=SS HANDOFF_FIGURES=$$cases/port_slew.txt \
	  HANDOFF_LIB=$(HANDOFF_TOP)/sjp_top_SS.lib HANDOFF_NETLIST=$(HANDOFF_TOP)/sjp_top.v HANDOFF_SDC=constraints/sjp_top.func.sdc \
	  $(CHECKS_PIN) $(STA) -no_init -no_splash -exit scripts/handoff_ports.tcl; \
	expect lef_supply "VDD has no shape on M9" $(PYTHON) scripts/handoff_lef --lef $(HANDOFF_PARTITION)/sjp_partition.lef \
	  --netlist $(HANDOFF_PARTITION)/sjp_partition.v --top sjp_partition --signal-layers "M4 M5 M6" \
	  --obstruct "M1 M2 M3 M4 M5 M6" --supply-layer M9; \
	expect gds_top "top cells" $(CHECKS_PIN) $(PYTHON) scripts/handoff_gds \
	  --top $(HANDOFF_PARTITION)/sjp_partition.gds --partition $(HANDOFF_PARTITION)/sjp_partition.gds; \
	expect manifest_source "sjp_top/sjp_top.lef differs from" $(CHECKS_PIN) $(PYTHON) scripts/handoff_manifest \
	  --dir $(HANDOFF_DIR) --build-root $(HANDOFF_BUILD) --source sjp_top/sjp_top.lef=$(HANDOFF_WORK)/sjp_top.raw.lef \
	  --out $$cases/manifest.json

.PHONY: handoff check-handoff check-handoff-cases handoff-timers handoff-timers-hold check-port-paths-cases

# Gate delays of the layout tool, which writes the view, and of the sign-off
# command's timer against the flat timer's, on the paths from the ports that
# check-handoff named on release 1.1's first hand-off, read as the view is
# written (both netlists, the check's joined parasitics, the view's
# constraints, the check's input ramp). A report: it fails only where it
# can't run or the two timers report different paths.
HANDOFF_TIMER_CORNER ?= SS
HANDOFF_TIMER_PORTS  ?= apb_pwdata[15] apb_pwdata[9] apb_paddr[8] apb_psel apb_pwdata[14]
handoff_port_paths = PORT_PATHS_LIBS="$(call handoff_libs,$(HANDOFF_TIMER_CORNER)) $(SRAM_LIB)" \
  PORT_PATHS_NETLISTS="$(HANDOFF_PARTITION)/sjp_partition.v $(HANDOFF_TOP)/sjp_top.v" \
  PORT_PATHS_SDC=constraints/sjp_top.views.sdc PORT_PATHS_SPEF=$(HANDOFF_CHECK_DIR)/flat/flat_$(HANDOFF_TIMER_CORNER).spef \
  PORT_PATHS_SLEW=$(HANDOFF_PORT_SLEW_PS) PORT_PATHS_PORTS="$(HANDOFF_TIMER_PORTS)"

handoff-timers: $(HANDOFF_CHECK_DIR)/flat_$(HANDOFF_TIMER_CORNER).txt $(HANDOFF_TOP)/sjp_top.v $(HANDOFF_PARTITION)/sjp_partition.v
	@dir=$(HANDOFF_CHECK_DIR)/timers; mkdir -p $$dir; \
	$(handoff_port_paths) PORT_PATHS_OUT=$$dir/layout_$(HANDOFF_TIMER_CORNER).txt \
	  $(PNR_RUN) -threads $(PD_THREADS) -log $$dir/layout_$(HANDOFF_TIMER_CORNER).log scripts/port_paths.tcl > /dev/null 2>&1 \
	  || { tail -20 $$dir/layout_$(HANDOFF_TIMER_CORNER).log; exit 1; }; \
	$(handoff_port_paths) PORT_PATHS_OUT=$$dir/flat_$(HANDOFF_TIMER_CORNER).txt \
	  $(CHECKS_PIN) $(STA) -no_init -no_splash -exit scripts/port_paths.tcl > $$dir/flat_$(HANDOFF_TIMER_CORNER).log 2>&1 \
	  || { tail -20 $$dir/flat_$(HANDOFF_TIMER_CORNER).log; exit 1; }; \
	$(handoff_port_paths) PORT_PATHS_OUT=$$dir/signoff_$(HANDOFF_TIMER_CORNER).txt \
	  PORT_PATHS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
	  $(CHECKS_PIN) $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/port_paths.tcl \
	  > $$dir/signoff_$(HANDOFF_TIMER_CORNER).log 2>&1 || { tail -20 $$dir/signoff_$(HANDOFF_TIMER_CORNER).log; exit 1; }; \
	$(PYTHON) scripts/port_paths_compare --first $$dir/flat_$(HANDOFF_TIMER_CORNER).txt \
	  --second $$dir/signoff_$(HANDOFF_TIMER_CORNER).txt --names "flat timer,sign-off timer" \
	  > $$dir/compare_signoff_$(HANDOFF_TIMER_CORNER).txt || { cat $$dir/compare_signoff_$(HANDOFF_TIMER_CORNER).txt; exit 1; }; \
	echo "handoff-timers: flat timer against the sign-off command's timer, gates more than 1 ps apart:" \
	  "$$(grep -c '^  ' $$dir/compare_signoff_$(HANDOFF_TIMER_CORNER).txt || true)"; \
	$(PYTHON) scripts/port_paths_compare --first $$dir/flat_$(HANDOFF_TIMER_CORNER).txt \
	  --second $$dir/layout_$(HANDOFF_TIMER_CORNER).txt --names "flat timer,layout tool" \
	  | tee $$dir/compare_$(HANDOFF_TIMER_CORNER).txt; exit $${PIPESTATUS[0]}

# The comparison of handoff-timers on small inputs: one path passes, and a
# path with another gate, a path on one side only and a missing file fail.
PORT_PATHS_CASES := tests/cases/port_paths
check-port-paths-cases:
	@set -e; compare() { $(PYTHON) scripts/port_paths_compare --first $$1 --second $$2 > $(CHECKS_DIR)/port_paths_case.log 2>&1; }; \
	mkdir -p $(CHECKS_DIR); \
	compare $(PORT_PATHS_CASES)/flat.txt $(PORT_PATHS_CASES)/layout.txt || \
	  { cat $(CHECKS_DIR)/port_paths_case.log; echo "the clean case failed"; exit 1; }; \
	echo "the clean case passes"; \
	for case in "layout_other_gate.txt:the timers report different paths" "layout_no_path.txt:reported by one timer only" \
	            "none.txt:No such file"; do \
	  file=$${case%%:*}; message=$${case#*:}; \
	  if compare $(PORT_PATHS_CASES)/flat.txt $(PORT_PATHS_CASES)/$$file; then \
	    cat $(CHECKS_DIR)/port_paths_case.log; echo "$$file passed"; exit 1; fi; \
	  grep -q "FAIL.*$$message" $(CHECKS_DIR)/port_paths_case.log || \
	    { cat $(CHECKS_DIR)/port_paths_case.log; echo "$$file failed for another reason"; exit 1; }; \
	  echo "fails as it must: $$file, $$message"; \
	done

# Worst flat hold in the func mode by both timers, on the sign-off
# parasitics joined for the check: the layout tool's timer counts the inputs
# of a gate that switch together, which the flat timer does not.
HANDOFF_HOLD_CORNERS ?= FF SS
handoff-timers-hold: $(foreach corner,$(HANDOFF_HOLD_CORNERS),$(HANDOFF_CHECK_DIR)/flat_$(corner).txt) \
                     $(HANDOFF_TOP)/sjp_top.v $(HANDOFF_PARTITION)/sjp_partition.v
	@dir=$(HANDOFF_CHECK_DIR)/timers; mkdir -p $$dir; for corner in $(HANDOFF_HOLD_CORNERS); do \
	  set -- PORT_PATHS_LIBS="$$(case $$corner in SS) echo "$(SLOW_LIBS)";; TT) echo "$(TYPICAL_LIBS)";; *) echo "$(FAST_LIBS)";; esac) $(SRAM_LIB)" \
	    PORT_PATHS_NETLISTS="$(HANDOFF_PARTITION)/sjp_partition.v $(HANDOFF_TOP)/sjp_top.v" \
	    PORT_PATHS_SDC=constraints/sjp_top.func.sdc PORT_PATHS_SPEF=$(HANDOFF_CHECK_DIR)/flat/flat_$$corner.spef \
	    PORT_PATHS_SLEW=$(HANDOFF_PORT_SLEW_PS) PORT_PATHS_PORTS=worst; \
	  env "$$@" PORT_PATHS_OUT=$$dir/hold_layout_$$corner.txt \
	    $(PNR_RUN) -threads $(PD_THREADS) -log $$dir/hold_layout_$$corner.log scripts/port_paths.tcl > /dev/null 2>&1 \
	    || { tail -20 $$dir/hold_layout_$$corner.log; exit 1; }; \
	  env "$$@" PORT_PATHS_OUT=$$dir/hold_flat_$$corner.txt \
	    $(CHECKS_PIN) $(STA) -no_init -no_splash -exit scripts/port_paths.tcl > $$dir/hold_flat_$$corner.log 2>&1 \
	    || { tail -20 $$dir/hold_flat_$$corner.log; exit 1; }; \
	  for side in flat layout; do \
	    worst=$$(awk '/\(MET\)|\(VIOLATED\)/ {print $$(NF-1)}' $$dir/hold_$${side}_$$corner.txt | sort -g | head -1); \
	    [ -n "$$worst" ] || { echo "handoff-timers-hold: no hold endpoint in $$dir/hold_$${side}_$$corner.txt"; exit 1; }; \
	    echo "handoff-timers-hold: $$corner worst hold $$worst ps ($$side timer)"; \
	  done; \
	done

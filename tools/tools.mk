# Tool command lines

# CPU set and thread count
PD_CPUS    ?= 9-14
PD_THREADS ?= 6
PIN        := taskset -c $(PD_CPUS)

# Synthesis
SYNTH_EXE    ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(PIN) $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Place and route
PNR_EXE  ?= laypnr
PNR_RUN   = $(PIN) $(PNR_EXE) -exit -no_splash
PNR_HOOKS := tools/hooks

# Simulation: $(call SIM_RTL,FILE_LIST,TOP) and $(call SIM_NETLIST,FILE_LIST,TOP)
SIM_EXE ?= poppy
SIM_RUN  = $(SIM_EXE) sim
SIM_RTL     = $(PIN) $(SIM_RUN) -f $(1) --top $(2)
SIM_NETLIST = $(PIN) $(SIM_RUN) -nospecify -f $(1) --top $(2)

# Equivalence
EQCHECK_EXE ?= eqcheck
EQCHECK_RUN  = $(PIN) $(EQCHECK_EXE)

# Tool versions for the run records
tool-versions:
	@$(SYNTH_EXE) --version 2>&1 | head -1
	@$(PNR_EXE) -version 2>&1 | tail -1
	@$(SIM_EXE) --version 2>&1 | head -1
	@$(EQCHECK_EXE) --version 2>&1 | head -1

# Fail early on a missing tool
tools-check:
	@for tool in signoff openroad sta klayout $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQCHECK_EXE); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools: all on PATH"

.PHONY: tool-versions tools-check

# Equivalence of the last netlist of the CI flow and the RTL. The scan
# outputs come off both sides and scan_en is held low, so that the proof
# covers the function; the checker takes no path through a link.
EQUIV_BLOCK   ?= sjp_partition
EQUIV_STAGE   ?= 3_1_gplace
EQUIV_DIR      = $(BUILD)/$(EQUIV_BLOCK)/equiv
EQUIV_WALL_S  ?= 1200
comma := ,

ci-equiv: $(BUILD)/$(EQUIV_BLOCK)/$(EQUIV_STAGE).odb
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@echo "$(EQUIV_BLOCK): equivalence of $(EQUIV_STAGE) and the RTL"
	@$(SYNTH_EXE) ref --top $(EQUIV_BLOCK) $(foreach lib,$($(EQUIV_BLOCK)_LIBS),--lib $(lib)) \
	  --remove-port scan_out -I rtl -o $(EQUIV_DIR)/in/ref.v $($(EQUIV_BLOCK)_SOURCES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@sed -e '/^module /,/);/s/^\( *\)scan_out,/\1/' -e 's/^ output \[3:0\] scan_out;/ wire [3:0] scan_out;/' \
	  $(BUILD)/$(EQUIV_BLOCK)/$(EQUIV_STAGE).v > $(EQUIV_DIR)/in/net.v
	@cp -r $(BUILD)/$(EQUIV_BLOCK)/synth/stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(EQUIV_BLOCK)'"; \
	   echo "verilog_design2_top: '$(EQUIV_BLOCK)'"; \
	   echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$($(EQUIV_BLOCK)_LIBS),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "threads: $(PD_THREADS)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $$(readlink -f $(EQUIV_DIR)) && $(EQCHECK_RUN) --config job.yaml

.PHONY: ci-equiv

# Equivalence of an ECO's patched netlist and the synthesis of the patched
# RTL, before any layout work. Both sides lose scan_out and the partitions'
# scan pins, and scan_en is held low, so that the proof covers the function.
# Registers are matched freely (mode replace), because a start with spare
# cells holds spare flops that the new synthesis lacks, and with registers
# paired by name the points that rest on them stay uncompared.
ECO_EQUIV_WALL_S ?= 1800

ifneq ($(strip $(ECO_NAME)),)
$(ECO_DIR)/equiv/passed: $(ECO_DIR)/eco_1_netlist.odb $(ECO_DIR)/1_synth.v scripts/equiv_inputs
	@rm -rf $(ECO_DIR)/equiv && mkdir -p $(ECO_DIR)/equiv/in
	@echo "$(ECO_NAME): equivalence of eco_1_netlist and the new synthesis"
	@$(PYTHON_EXE) scripts/equiv_inputs --netlist $(ECO_DIR)/1_synth.v --out $(ECO_DIR)/equiv/in/golden.v
	@$(PYTHON_EXE) scripts/equiv_inputs --netlist $(ECO_DIR)/eco_1_netlist.v --out $(ECO_DIR)/equiv/in/candidate.v
	@{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	   echo "verilog_design1_top: 'sjp_top'"; \
	   echo "verilog_design2_top: 'sjp_top'"; \
	   echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(sjp_top_LIBS),'$(realpath $(lib))'))]"; \
	   echo "mode: replace"; \
	   echo "clock: ['clk', 'pclk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "golden_x: free"; \
	   echo "budget_wall_s: $(ECO_EQUIV_WALL_S)"; \
	   echo "threads: $(PD_THREADS)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(ECO_DIR)/equiv/job.yaml
	@cd $$(readlink -f $(ECO_DIR)/equiv) && $(EQCHECK_RUN) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; test $$status -eq 0 || { echo "$(ECO_NAME): equivalence FAILED (exit $$status)"; exit 1; }
	@touch $@

eco-equiv: $(ECO_DIR)/equiv/passed
else
eco-equiv:
	@echo "eco-equiv: no ECO named; give ECO_NAME"
	@exit 1
endif

.PHONY: eco-equiv

# Combine-stage netlist trial: a free spare gate rewired in front of one mask
# bit of the routed top (scripts/spare_rewire), against the same change in a
# patched copy of the RTL, resynthesized. The job is eco-equiv's, with the
# new synthesis's stages as hints. trial-combine must pass;
# trial-combine-wrong puts the gate on the next bit and must fail.
TRIAL_PATCH   ?= eco/trials/combine_mask.patch
TRIAL_NETLIST ?= $(BUILD)/sjp_top/6_final.v
TRIAL_DEF     ?= $(BUILD)/sjp_top/6_final.def
TRIAL_DIR     ?= $(BUILD)/trials/combine_mask
TRIAL_WALL_S  ?= 1800
TRIAL_GATE    := --kind xor2 --pin A=data --pin 'B=qn:u_control.join_inner[3]*'
TRIAL_SOURCES  = $(patsubst rtl/%,$(TRIAL_DIR)/src/rtl/%,$(sjp_top_SOURCES))

$(TRIAL_DIR)/src/applied: $(TRIAL_PATCH) $(sjp_top_SOURCES)
	@echo "trial: patch $(TRIAL_PATCH)"
	@rm -rf $(TRIAL_DIR)/src && mkdir -p $(TRIAL_DIR)/src && cp -r rtl $(TRIAL_DIR)/src/
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(TRIAL_DIR)/src < $(TRIAL_PATCH) \
	  || { echo "trial: $(TRIAL_PATCH) does not apply"; exit 1; }
	@touch $@

$(TRIAL_DIR)/synth/sjp_top.v: $(TRIAL_DIR)/src/applied $(sjp_top_SDC) $(sjp_top_SDC_SOURCES) $(SYNTH_SCRIPT)
	@mkdir -p $(TRIAL_DIR)/logs
	@echo "trial: synthesis of the patched RTL"
	@SYNTH_TOP=sjp_top SYNTH_OUT=$(TRIAL_DIR)/synth SYNTH_THREADS=$(PD_THREADS) \
	SYNTH_LIBS="$(sjp_top_LIBS)" SYNTH_LEFS="$(sjp_top_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SOURCES="$(TRIAL_SOURCES)" SYNTH_INCLUDE=$(TRIAL_DIR)/src/rtl SYNTH_BLACKBOXES="$(sjp_top_BLACKBOXES)" \
	SYNTH_SDC=$(sjp_top_SDC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_KEEP="$(sjp_top_SYNTH_KEEP)" \
	  $(SYNTH_RUN) > $(TRIAL_DIR)/logs/synth.log 2>&1 || { tail -30 $(TRIAL_DIR)/logs/synth.log; exit 1; }

# $(call trial_equiv,VARIANT,REGISTER,EXPECTED_EXIT)
define trial_equiv
	@rm -rf $(TRIAL_DIR)/$(1) && mkdir -p $(TRIAL_DIR)/$(1)/in
	@echo "trial $(1): spare gate in front of $(2)"
	@$(PYTHON_EXE) scripts/spare_rewire --netlist $(TRIAL_NETLIST) --def $(TRIAL_DEF) --register '$(2)' $(TRIAL_GATE) \
	  --out $(TRIAL_DIR)/$(1)/edited.v --report $(TRIAL_DIR)/$(1)/edit.txt
	@$(PYTHON_EXE) scripts/equiv_inputs --netlist $(TRIAL_DIR)/synth/sjp_top.v --out $(TRIAL_DIR)/$(1)/in/golden.v
	@$(PYTHON_EXE) scripts/equiv_inputs --netlist $(TRIAL_DIR)/$(1)/edited.v --out $(TRIAL_DIR)/$(1)/in/candidate.v
	@cp -r $(TRIAL_DIR)/synth/stages $(TRIAL_DIR)/$(1)/in/stages
	@{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	   echo "verilog_design1_top: 'sjp_top'"; \
	   echo "verilog_design2_top: 'sjp_top'"; \
	   echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(sjp_top_LIBS),'$(realpath $(lib))'))]"; \
	   echo "mode: replace"; \
	   echo "clock: ['clk', 'pclk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "golden_x: free"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: $(TRIAL_WALL_S)"; \
	   echo "threads: $(PD_THREADS)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(TRIAL_DIR)/$(1)/job.yaml
	@echo "trial $(1): equivalence with the patched RTL's synthesis (expected exit $(3))"
	@cd $$(readlink -f $(TRIAL_DIR)/$(1)) && start=$$(date +%s); $(EQCHECK_RUN) --config job.yaml > run.log 2>&1; \
	  status=$$?; echo "exit $$status after $$(( $$(date +%s) - start )) s" > verdict.txt; tail -5 run.log; cat verdict.txt; \
	  test $$status -eq $(3) || { echo "trial $(1): exit $$status where $(3) was expected"; exit 1; }
endef

trial-combine: $(TRIAL_DIR)/synth/sjp_top.v $(TRIAL_NETLIST) $(TRIAL_DEF) scripts/spare_rewire scripts/equiv_inputs
	$(call trial_equiv,right,u_combine.stage_mask[3]*,0)

trial-combine-wrong: $(TRIAL_DIR)/synth/sjp_top.v $(TRIAL_NETLIST) $(TRIAL_DEF) scripts/spare_rewire scripts/equiv_inputs
	$(call trial_equiv,wrong_bit,u_combine.stage_mask[4]*,1)

.PHONY: trial-combine trial-combine-wrong

# Continuous integration and the project's own checks

CHECKS_DIR    ?= build/checks
CI_DIR        ?= build/ci
CHECKS_CPUS   ?= 7-8
CHECKS_PIN    := taskset -c $(CHECKS_CPUS)
SIGNOFF       ?= signoff
SIGNOFF_JOBS  ?= 6
STA           ?= sta
OPENROAD      ?= openroad
PYTHON        ?= python3

PARTITION_PLACED_DEF ?= build/sjp_partition/3_1_gplace.def
TOP_PLACED_DEF       ?= build/sjp_top/3_1_gplace.def
TOP_SYNTH_NETLIST    ?= build/sjp_top/1_synth.v
PARTITION_ABSTRACT   ?= build/sjp_partition/sjp_partition.lef
SIGNOFF_OUT          ?= build/signoff
CI_EQUIV_TARGET      ?= ci-equiv

FLAT_TOP_DIR         ?= $(SIGNOFF_OUT)/sjp_top
FLAT_PARTITION_DIR   ?= $(SIGNOFF_OUT)/sjp_partition
SIGNOFF_CORNERS      ?= SS TT FF

# The top's configuration names the partition's Liberty views; PARTITION_LIBERTY
# takes them from another folder
PARTITION_LIBERTY    ?=

FLAT_ENV = FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_PARTITION_DIR=$(FLAT_PARTITION_DIR) \
           FLAT_CONFIG=signoff/sjp_top.toml FLAT_PARTITION_CONFIG=signoff/sjp_partition.toml \
           FLAT_PARTITION_LIBERTY=$(PARTITION_LIBERTY) FLAT_WORK=$(CHECKS_DIR)/flat

# Continuous integration: every step runs, and any failed step fails the whole
CI_STEPS := ci-signoff-top ci-signoff-partition ci-flow $(CI_EQUIV_TARGET) \
            ci-early-partition ci-early-top ci-floorplan check-floorplan-cases \
            check-flat-cases check-targets-cases check-scan-cases check-pin-orders-cases

ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; \
	    echo "=== $$step FAILED after $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed steps:$$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off: lock, design and bench of each level
ci-signoff-top:
	$(SIGNOFF) run signoff/sjp_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/top

ci-signoff-partition:
	$(SIGNOFF) run signoff/sjp_partition.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/partition

# Sign-off: constraints and taps before routing
ci-early-partition:
	@test -f $(PARTITION_PLACED_DEF) || { echo "ci-early-partition: no placed layout at $(PARTITION_PLACED_DEF)"; exit 1; }
	$(SIGNOFF) run signoff/sjp_partition.toml --early $(PARTITION_PLACED_DEF) -j $(SIGNOFF_JOBS) \
	  --out $(CI_DIR)/early_partition

ci-early-top:
	$(MAKE) --no-print-directory sjp_partition-views sjp_top-synth
	@test -f $(TOP_SYNTH_NETLIST) || { echo "ci-early-top: no synthesized netlist at $(TOP_SYNTH_NETLIST)"; exit 1; }
	$(SIGNOFF) run signoff/sjp_top.toml --early $(TOP_SYNTH_NETLIST) -j $(SIGNOFF_JOBS) --out $(CI_DIR)/early_top

# Floorplan and scan targets on the placed partition
ci-floorplan:
	$(CHECKS_PIN) $(PYTHON) scripts/check_floorplan --level sjp_partition --def $(PARTITION_PLACED_DEF) \
	  --settings flow/sjp_partition/setup.tcl --sram $(SRAM_MASTER) --openroad $(OPENROAD)

check-floorplan-top:
	$(CHECKS_PIN) $(PYTHON) scripts/check_floorplan --level sjp_top --def $(TOP_PLACED_DEF) \
	  --settings flow/sjp_top/setup.tcl --lef $(PARTITION_ABSTRACT) --sram $(SRAM_MASTER) --openroad $(OPENROAD)

# Each floorplan fault must fail the check, and the clean cases must pass it
MINI := tests/cases/check_inputs
check-floorplan-cases:
	@set -e; \
	run() { $(CHECKS_PIN) $(PYTHON) scripts/check_floorplan --openroad $(OPENROAD) "$$@"; }; \
	partition="--level sjp_partition --settings $(MINI)/floorplan/partition_setup.tcl"; \
	top="--level sjp_top --settings $(MINI)/floorplan/top_setup.tcl --lef $(MINI)/floorplan/sjp_partition.lef"; \
	run $$partition --def $(MINI)/floorplan/partition.def > $(CHECKS_DIR)/cases.log 2>&1 || \
	  { cat $(CHECKS_DIR)/cases.log; echo "the clean partition case failed"; exit 1; }; \
	run $$top --def $(MINI)/floorplan/top.def > $(CHECKS_DIR)/cases.log 2>&1 || \
	  { cat $(CHECKS_DIR)/cases.log; echo "the clean top case failed"; exit 1; }; \
	echo "clean partition and top cases pass"; \
	for case in "partition_pin_west:pin col_valid is on the west edge" \
	            "partition_sram_orient:SRAM u_bank0 in column 1 is R0" \
	            "partition_keepout:ready_inv lies in the keep-out of u_bank0" \
	            "partition_dense:utilization 50.9% placed" \
	            "top_partition_orient:u_partition3 is northeast R0" \
	            "top_pin_south:pin result_valid is on the south edge"; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  case $$name in top*) level="$$top";; *) level="$$partition";; esac; \
	  if run $$level --def $(MINI)/floorplan/$$name.def > $(CHECKS_DIR)/cases.log 2>&1; then \
	    echo "$$name passed the floorplan check"; exit 1; fi; \
	  grep -q "FAIL $$message" $(CHECKS_DIR)/cases.log || \
	    { cat $(CHECKS_DIR)/cases.log; echo "$$name failed for another reason"; exit 1; }; \
	  echo "$$name fails as it must: $$message"; \
	done

$(CHECKS_DIR):
	@mkdir -p $@

check-floorplan-cases: | $(CHECKS_DIR)

# Flat timing and the clock report on the sign-off outputs of both levels, one
# corner a session and the corners side by side
check-flat-timing: | $(CHECKS_DIR)
	@status=0; jobs=""; for corner in $(SIGNOFF_CORNERS); do \
	  ( failed=0; for mode in func shift; do \
	      $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNERS=$$corner FLAT_REPORTS=$(CHECKS_DIR)/flat \
	        $(CHECKS_PIN) $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl || failed=1; \
	    done; exit $$failed ) & jobs="$$jobs $$!"; \
	done; for job in $$jobs; do wait $$job || status=1; done; exit $$status

check-clock-report: | $(CHECKS_DIR)
	@status=0; jobs=""; for corner in $(SIGNOFF_CORNERS); do \
	  $(FLAT_ENV) FLAT_MODE=func FLAT_CORNERS=$$corner FLAT_REPORTS=$(CHECKS_DIR)/clock \
	    $(CHECKS_PIN) $(STA) -no_init -no_splash -exit scripts/clock_report.tcl & jobs="$$jobs $$!"; \
	done; for job in $$jobs; do wait $$job || status=1; done; exit $$status

# Worst functional paths of each level alone and flat, in the func mode
PATH_LEVELS := partition top flat
check-worst-paths: | $(CHECKS_DIR)
	@mkdir -p $(CHECKS_DIR)/paths; rm -f $(CHECKS_DIR)/paths/*.txt; \
	status=0; jobs=""; for corner in $(SIGNOFF_CORNERS); do \
	  ( failed=0; for level in $(PATH_LEVELS); do \
	      $(FLAT_ENV) FLAT_LEVEL=$$level FLAT_MODE=func FLAT_CORNERS=$$corner FLAT_REPORTS=$(CHECKS_DIR)/paths \
	        $(CHECKS_PIN) $(STA) -no_init -no_splash -exit scripts/worst_paths.tcl || failed=1; \
	    done; exit $$failed ) & jobs="$$jobs $$!"; \
	done; for job in $$jobs; do wait $$job || status=1; done; \
	table=$(CHECKS_DIR)/paths/worst_paths.txt; \
	printf '%-10s %-4s %-6s %-9s %9s  %s\n' level corner check kind "slack ps" "start -> end" > $$table; \
	for level in $(PATH_LEVELS); do for corner in $(SIGNOFF_CORNERS); do \
	  cat $(CHECKS_DIR)/paths/$${level}_$$corner.txt >> $$table 2>/dev/null || \
	    { echo "FAIL no table of $$level at $$corner"; status=1; }; \
	done; done; \
	echo "check-worst-paths: $$table"; cat $$table; exit $$status

# The small two-level layout misses setup, hold, insertion and skew, and each check must say so
MINI_FLAT_ENV = FLAT_TOP_DIR=$(MINI)/sjp_top FLAT_PARTITION_DIR=$(MINI)/sjp_partition \
                FLAT_CONFIG=$(MINI)/sjp_top.toml FLAT_WORK=$(CHECKS_DIR)/cases/flat
check-flat-cases: | $(CHECKS_DIR)
	@set -e; \
	expect() { log=$(CHECKS_DIR)/cases/$$1.log; shift; message=$$1; shift; \
	  mkdir -p $(CHECKS_DIR)/cases; \
	  if env "$$@" > $$log 2>&1; then cat $$log; echo "$$message: the check passed"; exit 1; fi; \
	  grep -q "FAIL $$message" $$log || { cat $$log; echo "it failed for another reason"; exit 1; }; \
	  echo "fails as it must: $$message"; }; \
	expect flat_fast "setup in fast at SS" $(MINI_FLAT_ENV) FLAT_MODE=fast FLAT_REPORTS=$(CHECKS_DIR)/cases/flat \
	  $(CHECKS_PIN) $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl; \
	expect flat_missing "missing $(CHECKS_DIR)/cases/none/layout/final.v" $(MINI_FLAT_ENV) \
	  FLAT_PARTITION_DIR=$(CHECKS_DIR)/cases/none $(CHECKS_PIN) $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl; \
	expect clock_skew "flat skew" $(MINI_FLAT_ENV) FLAT_MODE=func FLAT_CORNERS=SS FLAT_REPORTS=$(CHECKS_DIR)/cases/clock \
	  $(CHECKS_PIN) $(STA) -no_init -no_splash -exit scripts/clock_report.tcl; \
	bare=$(CHECKS_DIR)/cases/bare; mkdir -p $$bare/layout $$bare/parasitics; \
	cp $(MINI)/sjp_partition/layout/final.v $$bare/layout/; \
	sed '/^\*D_NET/,$$d' $(MINI)/sjp_partition/parasitics/SS.spef > $$bare/parasitics/SS.spef; \
	expect flat_bare "driven nets without parasitics" $(MINI_FLAT_ENV) FLAT_PARTITION_DIR=$$bare FLAT_MODE=func FLAT_CORNERS=SS \
	  FLAT_REPORTS=$(CHECKS_DIR)/cases/flat $(CHECKS_PIN) $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl; \
	expect flat_two_corners "run one corner a session" $(MINI_FLAT_ENV) FLAT_CORNERS="SS FF" \
	  FLAT_REPORTS=$(CHECKS_DIR)/cases/flat $(CHECKS_PIN) $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl; \
	expect paths_setup "setup slack of the worst register path in func at SS (flat)" $(MINI_FLAT_ENV) FLAT_LEVEL=flat \
	  FLAT_CORNERS=SS FLAT_REPORTS=$(CHECKS_DIR)/cases/paths $(CHECKS_PIN) $(STA) -no_init -no_splash -exit scripts/worst_paths.tcl; \
	expect paths_hold "hold slack of the worst port path in func at FF (flat)" $(MINI_FLAT_ENV) FLAT_LEVEL=flat \
	  FLAT_CORNERS=FF FLAT_REPORTS=$(CHECKS_DIR)/cases/paths $(CHECKS_PIN) $(STA) -no_init -no_splash -exit scripts/worst_paths.tcl; \
	expect paths_missing "missing $(MINI)/sjp_partition/parasitics/TT.spef" $(MINI_FLAT_ENV) FLAT_LEVEL=partition \
	  FLAT_CORNERS=TT FLAT_REPORTS=$(CHECKS_DIR)/cases/paths $(CHECKS_PIN) $(STA) -no_init -no_splash -exit scripts/worst_paths.tcl

# Targets that the sign-off command leaves to the project
check-targets: | $(CHECKS_DIR)
	$(CHECKS_PIN) $(PYTHON) scripts/targets --signoff-out $(SIGNOFF_OUT) --openroad $(OPENROAD) \
	  --lef $(PARTITION_ABSTRACT)

check-targets-cases: | $(CHECKS_DIR)
	@set -e; \
	if $(CHECKS_PIN) $(PYTHON) scripts/targets --signoff-out $(MINI)/targets --openroad $(OPENROAD) \
	     --partition-def $(MINI)/floorplan/partition.def --top-def $(MINI)/targets/top_wide_channel.def \
	     --lef $(MINI)/floorplan/sjp_partition.lef > $(CHECKS_DIR)/targets_cases.log 2>&1; then \
	  cat $(CHECKS_DIR)/targets_cases.log; echo "the bad targets case passed"; exit 1; fi; \
	for message in "channel between u_partition0 and u_partition1" "IR drop of both levels" "no supply shapes on M8"; do \
	  grep -q "FAIL.*$$message" $(CHECKS_DIR)/targets_cases.log || \
	    { cat $(CHECKS_DIR)/targets_cases.log; echo "no failure on: $$message"; exit 1; }; \
	  echo "fails as it must: $$message"; \
	done

# Scan shift through every chain, and the four-state reset check. The simulator's
# command lines come from SIM_RTL and SIM_NETLIST, which take a file list and a top.
SCAN_PARTITION_NETLIST ?= $(SIGNOFF_OUT)/sjp_partition/layout/final.v
SCAN_TOP_NETLIST       ?= $(SIGNOFF_OUT)/sjp_top/layout/final.v
SIM_READY = @test -n "$(strip $(call SIM_NETLIST,files,top))" -a -n "$(strip $(call SIM_RTL,files,top))" || \
              { echo "the tool include defines no SIM_RTL or SIM_NETLIST"; exit 1; }

# Run a simulation and demand its pass line: $(call simulate,COMMAND,LOG,WORD)
define simulate
	$(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	@grep -q "^$(3) PASS" $(2) || { tail -30 $(2); echo "no $(3) PASS line in $(2)"; exit 1; }
	@grep "^$(3)" $(2)
endef

check-scan: check-scan-partition check-scan-top

check-scan-partition: | $(CHECKS_DIR)
	$(SIM_READY)
	$(PYTHON) scripts/scan_shift --top sjp_partition --netlist $(SCAN_PARTITION_NETLIST) \
	  --chains 4 --out $(CHECKS_DIR)/scan/sjp_partition
	$(call simulate,$(call SIM_NETLIST,$(CHECKS_DIR)/scan/sjp_partition/files.f,scan_shift_tb),$(CHECKS_DIR)/scan/sjp_partition/sim.log,SCAN)

check-scan-top: | $(CHECKS_DIR)
	$(SIM_READY)
	$(PYTHON) scripts/scan_shift --top sjp_top --netlist $(SCAN_TOP_NETLIST) --blocks $(SCAN_PARTITION_NETLIST) \
	  --chains 21 --out $(CHECKS_DIR)/scan/sjp_top
	$(call simulate,$(call SIM_NETLIST,$(CHECKS_DIR)/scan/sjp_top/files.f,scan_shift_tb),$(CHECKS_DIR)/scan/sjp_top/sim.log,SCAN)

# The small netlists shift through every chain, and one scan enable tied low must fail
SCAN_CASES := $(CHECKS_DIR)/cases/scan
check-scan-cases: | $(CHECKS_DIR)
	$(SIM_READY)
	$(PYTHON) scripts/scan_shift --top sjp_top --netlist $(MINI)/sjp_top/layout/final.v \
	  --blocks $(MINI)/sjp_partition/layout/final.v --chains 21 --out $(SCAN_CASES)/good
	$(call simulate,$(call SIM_NETLIST,$(SCAN_CASES)/good/files.f,scan_shift_tb),$(SCAN_CASES)/good/sim.log,SCAN)
	$(PYTHON) scripts/scan_shift --top sjp_partition --netlist $(MINI)/scan/sjp_partition_se_low.v \
	  --chains 4 --out $(SCAN_CASES)/se_low
	@if $(call SIM_NETLIST,$(SCAN_CASES)/se_low/files.f,scan_shift_tb) > $(SCAN_CASES)/se_low/sim.log 2>&1; then \
	  tail -20 $(SCAN_CASES)/se_low/sim.log; echo "a flop with its scan enable tied low passed"; exit 1; fi
	@grep -q "^SCAN MISS chain 3" $(SCAN_CASES)/se_low/sim.log || \
	  { tail -20 $(SCAN_CASES)/se_low/sim.log; echo "it failed for another reason"; exit 1; }
	@echo "fails as it must: chain 3 with window_reg/SE tied low"

check-xprop: | $(CHECKS_DIR)
	$(SIM_READY)
	$(PYTHON) scripts/xprop_files --design designs/sjp_top.json \
	  --configs signoff/sjp_top.toml signoff/sjp_partition.toml --models $(wildcard model/*_ASAP7_75t_*.sv) \
	  --bench scripts/xprop_tb.sv --out $(CHECKS_DIR)/xprop/files.f
	$(call simulate,$(call SIM_RTL,$(CHECKS_DIR)/xprop/files.f,xprop_tb),$(CHECKS_DIR)/xprop/sim.log,XPROP)

# Every own check on the signed-off layouts, and every check on its bad inputs
checks: check-floorplan-top check-flat-timing check-clock-report check-worst-paths check-targets check-scan \
        check-xprop
checks-cases: check-floorplan-cases check-flat-cases check-targets-cases check-scan-cases

.PHONY: ci ci-signoff-top ci-signoff-partition ci-early-partition ci-early-top ci-floorplan \
        check-floorplan-top check-floorplan-cases check-flat-timing check-clock-report check-worst-paths \
        check-flat-cases check-targets check-targets-cases check-scan check-scan-partition check-scan-top \
        check-scan-cases check-xprop checks checks-cases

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

PARTITION_PLACED_DEF ?= build/sjp_partition/3_place.def
TOP_PLACED_DEF       ?= build/sjp_top/3_1_gplace.def
TOP_SYNTH_NETLIST    ?= build/sjp_top/1_synth.v
PARTITION_ABSTRACT   ?= build/sjp_partition/sjp_partition.lef
SIGNOFF_OUT          ?= build/signoff
CI_EQUIV_TARGET      ?= ci-equiv

# The top that the checks judge
TOP_CONFIG           ?= sjp_top
FLAT_TOP_DIR         ?= $(SIGNOFF_OUT)/$(TOP_CONFIG)
FLAT_PARTITION_DIR   ?= $(SIGNOFF_OUT)/sjp_partition
SIGNOFF_CORNERS      ?= SS TT FF

# The top's configuration names the partition's Liberty views; PARTITION_LIBERTY
# takes them from another folder
PARTITION_LIBERTY    ?=

FLAT_ENV = FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_PARTITION_DIR=$(FLAT_PARTITION_DIR) \
           FLAT_CONFIG=signoff/$(TOP_CONFIG).toml FLAT_PARTITION_CONFIG=signoff/sjp_partition.toml \
           FLAT_PARTITION_LIBERTY=$(PARTITION_LIBERTY) FLAT_WORK=$(CHECKS_DIR)/flat

# Continuous integration: every step runs, and any failed step fails the whole
CI_STEPS := ci-signoff-top ci-signoff-partition ci-flow $(CI_EQUIV_TARGET) \
            ci-early-partition ci-early-top ci-floorplan check-spares-placed check-spares-cases check-floorplan-cases \
            check-flat-cases check-targets-cases check-scan-cases check-pin-orders-cases \
            check-drc-seeds-cases check-port-paths-cases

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
	  --settings flow/sjp_top/setup.tcl --lef $(PARTITION_ABSTRACT) --sram $(SRAM_MASTER) --openroad $(OPENROAD) \
	  --partition-def $(PARTITION_PLACED_DEF)

# Each floorplan fault must fail the check, and the clean cases must pass it
MINI := tests/cases/check_inputs
check-floorplan-cases:
	@set -e; \
	run() { $(CHECKS_PIN) $(PYTHON) scripts/check_floorplan --openroad $(OPENROAD) "$$@"; }; \
	partition="--level sjp_partition --settings $(MINI)/floorplan/partition_setup.tcl"; \
	top="--level sjp_top --settings $(MINI)/floorplan/top_setup.tcl --lef $(MINI)/floorplan/sjp_partition.lef \
	  --partition-def $(MINI)/floorplan/partition.def"; \
	run $$partition --def $(MINI)/floorplan/partition.def > $(CHECKS_DIR)/cases.log 2>&1 || \
	  { cat $(CHECKS_DIR)/cases.log; echo "the clean partition case failed"; exit 1; }; \
	run $$top --def $(MINI)/floorplan/top_balanced.def > $(CHECKS_DIR)/cases.log 2>&1 || \
	  { cat $(CHECKS_DIR)/cases.log; echo "the clean top case failed"; exit 1; }; \
	echo "clean partition and top cases pass"; \
	for case in "partition_pin_west:pin col_valid is on the west edge" \
	            "partition_sram_orient:SRAM u_bank0 in column 1 is R0" \
	            "partition_keepout:ready_inv lies in the keep-out of u_bank0" \
	            "partition_dense:utilization 50.9% placed" \
	            "top_partition_orient:u_partition3 is northeast R0" \
	            "top_pin_south:pin result_valid is on the south edge" \
	            "top:chain 0 holds 2 flops" \
	            "top_unbalanced:chain 16 holds 8 flops"; do \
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
	  --lef $(PARTITION_ABSTRACT) --top-config $(TOP_CONFIG)

check-targets-cases: | $(CHECKS_DIR)
	@set -e; \
	if $(CHECKS_PIN) $(PYTHON) scripts/targets --signoff-out $(MINI)/targets --openroad $(OPENROAD) \
	     --partition-def $(MINI)/floorplan/partition.def --top-def $(MINI)/targets/top_wide_channel.def \
	     --pending $(MINI)/targets/pending_met \
	     --lef $(MINI)/floorplan/sjp_partition.lef > $(CHECKS_DIR)/targets_cases.log 2>&1; then \
	  cat $(CHECKS_DIR)/targets_cases.log; echo "the bad targets case passed"; exit 1; fi; \
	for message in "channel between u_partition0 and u_partition1" "IR drop of both levels" "no supply shapes on M8" \
	               "hold-buffer cells listed open in .*, but the row passes: remove it"; do \
	  grep -q "FAIL.*$$message" $(CHECKS_DIR)/targets_cases.log || \
	    { cat $(CHECKS_DIR)/targets_cases.log; echo "no failure on: $$message"; exit 1; }; \
	  echo "fails as it must: $$message"; \
	done; \
	log=$(CHECKS_DIR)/targets_spare_case.log; rm -f $(CHECKS_DIR)/targets_spare_pending; \
	if $(CHECKS_PIN) $(PYTHON) scripts/targets --signoff-out $(MINI)/targets --openroad $(OPENROAD) \
	     --partition-def $(SPARE_CENSUS_CASES)/partition_targets.def --top-def $(MINI)/targets/top_wide_channel.def \
	     --pending $(CHECKS_DIR)/targets_spare_pending --lef $(MINI)/floorplan/sjp_partition.lef > $$log 2>&1; then \
	  cat $$log; echo "the spare targets case passed"; exit 1; fi; \
	for message in "INFO sjp_partition: 17 spare cells in 1 cluster (2.1 um2 free)" \
	               "FAIL sjp_partition: SLVT 36.4% of 11 cells (4), limit 32%" \
	               "FAIL sjp_partition: hold buffers 11.2% of cell area (2 cells, 0.1 of 1.3 um2)" \
	               "FAIL sjp_partition: utilization 18.5%, target 48% within 1 point (48.1% with the free spare cells)" \
	               "PASS sjp_partition: inverters behind QN outputs 2, limit 2190" \
	               "INFO sjp_partition: inverters behind the QN outputs of free spare flops 1"; do \
	  grep -qF "$$message" $$log || { cat $$log; echo "not reported: $$message"; exit 1; }; \
	  echo "free spare cells left out of the figures: $$message"; \
	done

# Scan shift through every chain, and the four-state reset check. The simulator's
# command lines come from SIM_RTL and SIM_NETLIST, which take a file list and a top.
SCAN_PARTITION_NETLIST ?= $(SIGNOFF_OUT)/sjp_partition/layout/final.v
SCAN_TOP_NETLIST       ?= $(SIGNOFF_OUT)/$(TOP_CONFIG)/layout/final.v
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
	$(PYTHON) scripts/scan_shift --top sjp_top --netlist $(MINI)/scan/sjp_top_balanced.v \
	  --blocks $(MINI)/sjp_partition/layout/final.v --chains 21 --out $(SCAN_CASES)/balanced
	$(call simulate,$(call SIM_NETLIST,$(SCAN_CASES)/balanced/files.f,scan_shift_tb),$(SCAN_CASES)/balanced/sim.log,SCAN)
	$(PYTHON) scripts/scan_shift --top sjp_partition --netlist $(MINI)/scan/sjp_partition_se_low.v \
	  --chains 4 --out $(SCAN_CASES)/se_low
	@if $(call SIM_NETLIST,$(SCAN_CASES)/se_low/files.f,scan_shift_tb) > $(SCAN_CASES)/se_low/sim.log 2>&1; then \
	  tail -20 $(SCAN_CASES)/se_low/sim.log; echo "a flop with its scan enable tied low passed"; exit 1; fi
	@grep -q "^SCAN MISS chain 3" $(SCAN_CASES)/se_low/sim.log || \
	  { tail -20 $(SCAN_CASES)/se_low/sim.log; echo "it failed for another reason"; exit 1; }
	@echo "fails as it must: chain 3 with window_reg/SE tied low"

check-xprop: | $(CHECKS_DIR)
	$(SIM_READY)
	$(PYTHON) scripts/xprop_files --design designs/$(TOP_CONFIG).json \
	  --configs signoff/$(TOP_CONFIG).toml signoff/sjp_partition.toml --models $(wildcard model/*_ASAP7_75t_*.sv) \
	  --bench scripts/xprop_tb.sv --out $(CHECKS_DIR)/xprop/files.f
	$(call simulate,$(call SIM_RTL,$(CHECKS_DIR)/xprop/files.f,xprop_tb),$(CHECKS_DIR)/xprop/sim.log,XPROP)

# DRC of each level on other samples of its windows, one output folder a run.
# The sign-off configurations read the layouts under build/. To judge another
# build's layouts (a release's, say), name its folder in DRC_LAYOUT: the runs
# then start from a tree of links to this checkout whose build/ is that folder.
DRC_LEVELS    ?= sjp_partition sjp_top
DRC_LAYOUT    ?=
DRC_JOBS      ?= $(SIGNOFF_JOBS)
DRC_SEEDS_OUT ?= $(BUILD)/drc_seeds

# Summary of the runs named in DRC_RUNS (LEVEL:SEED) under DRC_OUT
define DRC_SUMMARY
import json
import os
import re
import sys

folder = os.environ["DRC_OUT"]
window_note = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
failures = 0
rows = []

for run in os.environ["DRC_RUNS"].split():
    level, seed = run.split(":")
    name = f"{level}_seed{seed}"
    path = os.path.join(folder, name, "report.json")

    # read the DRC check of one run
    try:
        with open(path) as source:
            report = json.load(source)
        drc = report["checks"]["drc"]
        status = drc["status"]
        violations = drc["figures"]["drc_violations"]["value"]
        seconds = float(drc["seconds"])
        counts = [window_note.search(note) for note in drc["notes"]]
        counts = [match.groups() for match in counts if match]
        if len(counts) != 1:
            raise ValueError("no count of windows among the notes")
        layouts = [digest for file, digest in report["inputs"].items()
                   if f"/{level}/" in file and file.endswith(".gds")]
        if len(layouts) != 1:
            raise ValueError(f"no single GDS of {level} among the inputs")
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"FAIL {level} seed {seed}: cannot read {path}: {error}")
        failures += 1
        rows.append((level, seed, "?", "?", "?", "?", "?"))
        continue

    # judge it
    if report.get("name") != level:
        print(f"FAIL {level} seed {seed}: the report is of {report.get('name')}")
        failures += 1
    elif status != "pass" or violations != 0:
        print(f"FAIL {level} seed {seed}: {violations} violations, DRC check {status}")
        failures += 1
    wall = "-"
    if os.path.exists(os.path.join(folder, f"{name}.seconds")):
        with open(os.path.join(folder, f"{name}.seconds")) as source:
            wall = source.read().strip()
    rows.append((level, seed, f"{counts[0][0]} of {counts[0][1]}", str(violations),
                 f"{seconds:.0f}", wall, layouts[0][:8]))

print(f"{'level':<14} {'seed':>4}  {'windows':<12} {'violations':>10} {'drc s':>7} {'wall s':>7}  gds")
for row in rows:
    print(f"{row[0]:<14} {row[1]:>4}  {row[2]:<12} {row[3]:>10} {row[4]:>7} {row[5]:>7}  {row[6]}")
print(f"check-drc-seeds: {len(rows) - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
endef
export DRC_SUMMARY

check-drc-seeds:
	@out=$(abspath $(DRC_SEEDS_OUT)); root=$(CURDIR); mkdir -p $$out; \
	if [ -n "$(DRC_LAYOUT)" ]; then \
	  test -d $(DRC_LAYOUT) || { echo "check-drc-seeds: no build folder $(DRC_LAYOUT)"; exit 1; }; \
	  root=$$out/root; rm -rf $$root; mkdir -p $$root; \
	  for entry in $(CURDIR)/*; do ln -s $$entry $$root/; done; \
	  rm -f $$root/build; ln -s $(abspath $(DRC_LAYOUT)) $$root/build; \
	fi; \
	status=0; runs=""; \
	for level in $(DRC_LEVELS); do for seed in $(DRC_SEEDS); do \
	  run=$$out/$${level}_seed$$seed; runs="$$runs $$level:$$seed"; \
	  echo "check-drc-seeds: $$level seed $$seed on $$(readlink -f $$root/build), into $$run"; \
	  start=$$(date +%s); \
	  ( cd $$root && $(SIGNOFF_RUN) signoff/$$level.toml --only drc --seed $$seed -j $(DRC_JOBS) --out $$run ) \
	    > $$run.log 2>&1 || { echo "FAIL $$level seed $$seed: the sign-off run exited with $$?"; status=1; }; \
	  echo $$(( $$(date +%s) - start )) > $$run.seconds; \
	  grep -E "^(PASS|FAIL) +drc|^SIGNOFF" $$run.log || tail -5 $$run.log; \
	done; done; \
	DRC_OUT=$$out DRC_RUNS="$$runs" $(PYTHON) -c "$$DRC_SUMMARY" > $$out/summary.txt 2>&1 || status=1; \
	cat $$out/summary.txt; exit $$status

# Bad reports: violations, no count of windows, no report, a report cut short
DRC_CASES := tests/cases/drc_seeds
check-drc-seeds-cases: | $(CHECKS_DIR)
	@set -e; log=$(CHECKS_DIR)/drc_seeds_cases.log; \
	summary() { DRC_OUT=$(DRC_CASES) DRC_RUNS="$$1" $(PYTHON) -c "$$DRC_SUMMARY" > $$log 2>&1; }; \
	summary "sjp_partition:2 sjp_top:2" || { cat $$log; echo "the clean runs failed the summary"; exit 1; }; \
	echo "the clean runs pass"; \
	for case in "sjp_partition:3:2 violations, DRC check fail" "sjp_partition:4:cannot read" \
	            "sjp_top:3:cannot read" "sjp_top:4:cannot read"; do \
	  level=$${case%%:*}; rest=$${case#*:}; seed=$${rest%%:*}; message="$$level seed $$seed: $${rest#*:}"; \
	  if summary "$$level:$$seed"; then cat $$log; echo "$$level seed $$seed passed the summary"; exit 1; fi; \
	  grep -q "FAIL $$message" $$log || { cat $$log; echo "$$level seed $$seed failed for another reason"; exit 1; }; \
	  echo "fails as it must: $$(grep -m1 '^FAIL' $$log | cut -c6-)"; \
	done

checks-cases: check-drc-seeds-cases

# Hold buffers, repair buffers and inverters behind QN outputs of each level
# by cause. The hold paths of each level come from its sign-off parasitics, one
# corner a session, and give the slack before repair of each class.
CENSUS_DIR     ?= $(CHECKS_DIR)/census
CENSUS_CORNERS ?= FF SS
CENSUS_RUN     ?=
CENSUS_LEFS     = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)
CENSUS_STAGES  := 3_1_gplace 3_place 4_cts 5_1_grt 5_3_eco

hold-paths:
	@mkdir -p $(CENSUS_DIR); status=0; jobs=""; for corner in $(CENSUS_CORNERS); do \
	  ( failed=0; for level in partition top; do \
	      $(FLAT_ENV) FLAT_LEVEL=$$level FLAT_MODE=func FLAT_CORNERS=$$corner HOLD_OUT=$(CENSUS_DIR) \
	        $(CHECKS_PIN) $(STA) -no_init -no_splash -exit scripts/hold_slack.tcl \
	        > $(CENSUS_DIR)/$${level}_$$corner.log 2>&1 || { tail -5 $(CENSUS_DIR)/$${level}_$$corner.log; failed=1; }; \
	      tail -1 $(CENSUS_DIR)/$${level}_$$corner.log; \
	    done; exit $$failed ) & jobs="$$jobs $$!"; \
	done; for job in $$jobs; do wait $$job || status=1; done; exit $$status

buffer-census: hold-paths
	@status=0; for level in partition top; do \
	  block=$(BUILD)/sjp_$$level; lefs="$(CENSUS_LEFS)"; \
	  if [ $$level = top ]; then lefs="$$lefs $(PARTITION_ABSTRACT)"; fi; \
	  $(CHECKS_PIN) $(PYTHON) scripts/buffer_census --level sjp_$$level --netlist $$block/6_final.v \
	    --def $$block/6_final.def --lef $$lefs \
	    --stage-defs $(foreach stage,$(CENSUS_STAGES),$(stage)=$$block/$(stage).def) \
	    --paths $(foreach corner,$(CENSUS_CORNERS),$(corner)=$(CENSUS_DIR)/$${level}_func_$(corner).tsv) \
	    --run "$(CENSUS_RUN)" --rst $(CENSUS_DIR)/sjp_$$level.rst --json $(CENSUS_DIR)/sjp_$$level.json \
	    > $(CENSUS_DIR)/census_$$level.log 2>&1 || status=1; \
	  cat $(CENSUS_DIR)/census_$$level.log; \
	done; exit $$status

# Hold slack of the flow's own last timing and of flat timing against sign-off,
# by endpoint class. The flow times the slow and fast corners in one session,
# and a session of its own takes the typical views on the same parasitics.
HOLD_FLOW_TYPICAL_sjp_partition = $(TYPICAL_LIBS) $(SRAM_LIB)
HOLD_FLOW_TYPICAL_sjp_top       = $(TYPICAL_LIBS) $(PARTITION_LIB:_slow.lib=_typical.lib)

define hold_flow_sessions
	$($(1)_ENV) HOLD_DB=$(BUILD)/$(1)/6_final.odb HOLD_SPEF=$(BUILD)/$(1)/6_final.spef HOLD_OUT=$(CENSUS_DIR) \
	  $(PNR_RUN) -threads $(PD_THREADS) scripts/hold_flow.tcl > $(CENSUS_DIR)/flow_$(1).log 2>&1 \
	  || { tail -20 $(CENSUS_DIR)/flow_$(1).log; exit 1; }
	$($(1)_ENV) CORNERS=typical LIB_FILES="$(HOLD_FLOW_TYPICAL_$(1))" HOLD_DB=$(BUILD)/$(1)/6_final.odb \
	  HOLD_SPEF=$(BUILD)/$(1)/6_final.spef HOLD_OUT=$(CENSUS_DIR) \
	  $(PNR_RUN) -threads $(PD_THREADS) scripts/hold_flow.tcl > $(CENSUS_DIR)/flow_$(1)_typical.log 2>&1 \
	  || { tail -20 $(CENSUS_DIR)/flow_$(1)_typical.log; exit 1; }
	@grep "^hold_flow:" $(CENSUS_DIR)/flow_$(1).log $(CENSUS_DIR)/flow_$(1)_typical.log
endef

hold-margins:
	@mkdir -p $(CENSUS_DIR)
	$(call hold_flow_sessions,sjp_partition)
	$(call hold_flow_sessions,sjp_top)
	@status=0; jobs=""; for corner in $(SIGNOFF_CORNERS); do \
	  $(FLAT_ENV) FLAT_LEVEL=flat FLAT_MODE=func FLAT_CORNERS=$$corner HOLD_OUT=$(CENSUS_DIR) \
	    $(CHECKS_PIN) $(STA) -no_init -no_splash -exit scripts/hold_slack.tcl \
	    > $(CENSUS_DIR)/flat_$$corner.log 2>&1 & jobs="$$jobs $$!"; \
	done; for job in $$jobs; do wait $$job || status=1; done; \
	for corner in $(SIGNOFF_CORNERS); do tail -1 $(CENSUS_DIR)/flat_$$corner.log; done; exit $$status
	$(PYTHON) scripts/hold_margins --level sjp_partition --signoff $(FLAT_PARTITION_DIR) --flow $(CENSUS_DIR) \
	  --flat $(CENSUS_DIR) --corners $(SIGNOFF_CORNERS) --run "$(CENSUS_RUN)" \
	  --rst $(CENSUS_DIR)/margins_sjp_partition.rst --json $(CENSUS_DIR)/margins_sjp_partition.json
	$(PYTHON) scripts/hold_margins --level sjp_top --signoff $(FLAT_TOP_DIR) --flow $(CENSUS_DIR) \
	  --corners $(SIGNOFF_CORNERS) --run "$(CENSUS_RUN)" \
	  --rst $(CENSUS_DIR)/margins_sjp_top.rst --json $(CENSUS_DIR)/margins_sjp_top.json

# The small partition must give its three classes, and a hold buffer that
# drives nothing, or a missing input, must fail the census. A buffer into full
# adders whose last carry is unused is classed by the sums, and fails once the
# sums reach nothing either. With a spare cluster the classes stay, the used
# spares count with the function, and a spare delay cell of the wrong master
# fails.
CENSUS_CASES := tests/cases/buffer_census
SPARE_CENSUS_CASES := tests/cases/spare_census
check-census-cases: | $(CHECKS_DIR)
	@set -e; out=$(CHECKS_DIR)/census_cases; mkdir -p $$out; \
	lefs="$(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(SRAM_LEF)"; \
	run() { $(PYTHON) scripts/buffer_census --level sjp_partition --lef $$lefs --rst $$out/case.rst \
	          --json $$out/case.json "$$@" > $$out/case.log 2>&1; }; \
	run --netlist $(CENSUS_CASES)/sjp_partition.v --def $(CENSUS_CASES)/sjp_partition.def || \
	  { cat $$out/case.log; echo "the clean census case failed"; exit 1; }; \
	for row in "partition ports, column  1" "scan hops                1" "SRAM pins                1" \
	           "register to register  1" "u_queue   1" "u_retire  1"; do \
	  grep -q "^$$row " $$out/case.rst || { cat $$out/case.rst; echo "no row '$$row' in the census"; exit 1; }; \
	done; \
	echo "the clean census case gives its classes"; \
	for case in "sjp_partition_dangling:cannot classify hold4: its output reaches no load" \
	            "missing:cannot read $(CENSUS_CASES)/missing.v"; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if run --netlist $(CENSUS_CASES)/$$name.v --def $(CENSUS_CASES)/sjp_partition_dangling.def; then \
	    cat $$out/case.log; echo "$$name passed the census"; exit 1; fi; \
	  grep -q "FAIL $$message" $$out/case.log || { cat $$out/case.log; echo "$$name failed for another reason"; exit 1; }; \
	  echo "fails as it must: $$message"; \
	done; \
	run --netlist $(CENSUS_CASES)/sjp_partition_adder.v --def $(CENSUS_CASES)/sjp_partition_adder.def || \
	  { cat $$out/case.log; echo "the census case with full adders failed"; exit 1; }; \
	grep -q "^register to register  1 " $$out/case.rst || \
	  { cat $$out/case.rst; echo "no row 'register to register  1' in the full-adder census"; exit 1; }; \
	echo "a buffer into full adders, the last with its carry unused, is classed by the sums"; \
	message="cannot classify rebuffer1: its output reaches no load"; \
	if run --netlist $(CENSUS_CASES)/sjp_partition_adder_unloaded.v --def $(CENSUS_CASES)/sjp_partition_adder.def; then \
	  cat $$out/case.log; echo "a buffer into full adders whose sums reach nothing passed the census"; exit 1; fi; \
	grep -q "FAIL $$message" $$out/case.log || { cat $$out/case.log; echo "it failed for another reason"; exit 1; }; \
	echo "fails as it must: $$message"; \
	run --netlist $(SPARE_CENSUS_CASES)/sjp_partition.v --def $(SPARE_CENSUS_CASES)/sjp_partition.def || \
	  { cat $$out/case.log; echo "the census case with a spare cluster failed"; exit 1; }; \
	for row in "scan hops of spare flops +1 " "total +4 +0.3$$" "u_queue +2 " "u_retire +1 " "total +17 +2 +2.1$$"; do \
	  grep -Eq "^$$row" $$out/case.rst || { cat $$out/case.rst; echo "no row '$$row' in the spare census"; exit 1; }; \
	done; \
	echo "the free spare cells stay out of the hold, repair and QN tables, and the two used ones count with the function"; \
	message="spare cell spare_c00_delay_0 is a BUFx2_ASAP7_75t_L, not a HB cell"; \
	if run --netlist $(SPARE_CENSUS_CASES)/sjp_partition_delay_master.v \
	       --def $(SPARE_CENSUS_CASES)/sjp_partition_delay_master.def; then \
	  cat $$out/case.log; echo "a spare delay cell of the wrong master passed the census"; exit 1; fi; \
	grep -q "FAIL $$message" $$out/case.log || { cat $$out/case.log; echo "it failed for another reason"; exit 1; }; \
	echo "fails as it must: $$message"

# Release 1.0's hold buffers, and one repair buffer and one inverter behind QN
# more than the limits, must fail the cell-count rows of the targets check,
# with the spare clusters of release 1.3 counted in none of them
check-cell-count-cases: | $(CHECKS_DIR)
	@set -e; out=$(CHECKS_DIR)/cell_count_cases; \
	$(PYTHON) $(CENSUS_CASES)/cell_count_case.py --out $$out; \
	if $(CHECKS_PIN) $(PYTHON) scripts/targets --signoff-out $(MINI)/targets --openroad $(OPENROAD) \
	     --partition-def $$out/sjp_partition.def --top-def $$out/sjp_top.def --pending $$out/no_pending \
	     --lef $(MINI)/floorplan/sjp_partition.lef > $$out/targets.log 2>&1; then \
	  cat $$out/targets.log; echo "the cell-count case passed"; exit 1; fi; \
	for message in "sjp_partition: hold-buffer cells 5744, limit 2872" "sjp_top: hold-buffer cells 8356, limit 4178" \
	               "sjp_partition: repair buffers 2494, limit 2493" "sjp_top: repair buffers 5702, limit 5701" \
	               "sjp_partition: inverters behind QN outputs 2191, limit 2190" \
	               "sjp_top: inverters behind QN outputs 6826, limit 6825"; do \
	  grep -q "^FAIL $$message$$" $$out/targets.log || { cat $$out/targets.log; echo "no failure on: $$message"; exit 1; }; \
	  echo "fails as it must: $$message"; \
	done; \
	$(CHECKS_PIN) $(PYTHON) scripts/targets --signoff-out $(MINI)/targets --openroad $(OPENROAD) \
	     --partition-def $$out/sjp_partition.def --top-def $$out/sjp_top.def --pending $(MINI)/targets/pending_listed \
	     --lef $(MINI)/floorplan/sjp_partition.lef > $$out/targets_listed.log 2>&1 || true; \
	for message in "OPEN sjp_partition: repair buffers 2494, limit 2493 (listed" "OPEN sjp_top: hold-buffer cells 8356, limit 4178 (listed" \
	               "OPEN sjp_top: inverters behind QN outputs 6826, limit 6825 (listed" "FAIL sjp_top: repair buffers 5702, limit 5701" \
	               "targets: FAIL (.* misses, 3 listed open)"; do \
	  grep -q "^$$message" $$out/targets_listed.log || { cat $$out/targets_listed.log; echo "not reported: $$message"; exit 1; }; \
	  echo "listed rows reported as open, others still fail: $$message"; \
	done; \
	for message in "INFO sjp_partition: 459 spare cells in 27 clusters" "INFO sjp_top: 527 spare cells in 31 clusters"; do \
	  grep -q "^$$message " $$out/targets.log || { cat $$out/targets.log; echo "not reported: $$message"; exit 1; }; \
	  echo "spare clusters found and left out of the counts: $$message"; \
	done

CI_STEPS += check-census-cases check-cell-count-cases
checks-cases: check-census-cases check-cell-count-cases

.PHONY: hold-paths buffer-census hold-margins check-census-cases check-cell-count-cases

# Every own check on the signed-off layouts, and every check on its bad inputs
checks: check-floorplan-top check-flat-timing check-clock-report check-spares check-worst-paths check-targets check-scan \
        check-xprop
checks-cases: check-floorplan-cases check-flat-cases check-targets-cases check-scan-cases check-spares-cases

.PHONY: ci ci-signoff-top ci-signoff-partition ci-early-partition ci-early-top ci-floorplan \
        check-floorplan-top check-floorplan-cases check-flat-timing check-clock-report check-worst-paths \
        check-flat-cases check-targets check-targets-cases check-scan check-scan-partition check-scan-top \
        check-scan-cases check-xprop checks checks-cases check-drc-seeds check-drc-seeds-cases

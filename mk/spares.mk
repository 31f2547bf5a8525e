# Spare-cell clusters of both levels

PARTITION_SPARE_DEF ?= build/sjp_partition/6_final.def
TOP_SPARE_DEF       ?= build/sjp_top/6_final.def
SPARE_PLACED_DEF    ?= $(PARTITION_PLACED_DEF)
SPARE_CLOCK_DIR     ?= $(CHECKS_DIR)/clock
SPARE_DIR           ?= $(CHECKS_DIR)/spares
SPARE_RUN           ?=
SPARE_CASES         := tests/cases/spare_cells
# The top's clusters beyond the spine's trees carry no flops (its layout settings)
TOP_SPARE_FLOP_BOX  ?= 167.0,0,277.6,411.5

SPARE_REPORT = $(CHECKS_PIN) $(PYTHON) scripts/spare_cells
SPARE_LEAVES = --clock-leaves SS=$(SPARE_CLOCK_DIR)/clock_leaves_SS.txt \
               --clock-leaves FF=$(SPARE_CLOCK_DIR)/clock_leaves_FF.txt

# Report both routed levels with the flat clock report's leaves, and write
# the spare-flop tables for the specification. Both levels always run.
check-spares:
	@mkdir -p $(SPARE_DIR); status=0; \
	for level in sjp_partition sjp_top; do \
	  case $$level in sjp_top) layout=$(TOP_SPARE_DEF); box="--flop-box $(TOP_SPARE_FLOP_BOX)";; \
	    *) layout=$(PARTITION_SPARE_DEF); box="";; esac; \
	  $(SPARE_REPORT) --level $$level --def $$layout $$box $(SPARE_LEAVES) $(if $(SPARE_RUN),--run "$(SPARE_RUN)") \
	    --rst $(SPARE_DIR)/$$level.rst --out $(SPARE_DIR)/$$level.txt || status=1; \
	done; exit $$status

# The placed partition, before its clock tree: clusters, mix, ties, scan and
# distance. Global placement is not legal yet (cells over the SRAMs), so its
# distances differ from the detailed placement's (3_place.def).
check-spares-placed:
	@mkdir -p $(SPARE_DIR)
	$(SPARE_REPORT) --level sjp_partition --def $(SPARE_PLACED_DEF) --out $(SPARE_DIR)/sjp_partition_placed.txt

# Each bad case must fail for its own reason alone, and the clean cases pass.
# The cases on the placed partition need its layout with clusters.
check-spares-cases:
	@set -e; out=$(SPARE_DIR)/cases; mkdir -p $$out; log=$$out/case.log; \
	leaves="--clock-leaves SS=$(SPARE_CASES)/clock_leaves_SS.txt --clock-leaves FF=$(SPARE_CASES)/clock_leaves_FF.txt"; \
	run() { $(SPARE_REPORT) "$$@" > $$log 2>&1; }; \
	expect() { name=$$1; count=$$2; message=$$3; shift 3; \
	  if run "$$@"; then cat $$log; echo "case $$name passed"; exit 1; fi; \
	  grep -qF "FAIL $$message" $$log || { cat $$log; echo "case $$name failed for another reason"; exit 1; }; \
	  test $$(grep -c "^FAIL" $$log) -eq $$count || \
	    { cat $$log; echo "case $$name failed $$(grep -c '^FAIL' $$log) times, not $$count"; exit 1; }; \
	  echo "case $$name fails as it must: $$message"; }; \
	run --level sjp_partition --def $(SPARE_CASES)/partition.def || { cat $$log; echo "the clean partition case failed"; exit 1; }; \
	run --level sjp_top --def $(SPARE_CASES)/top.def $$leaves --run case --rst $$out/top.rst || \
	  { cat $$log; echo "the clean top case failed"; exit 1; }; \
	grep -q "^spare_c00_sdfh_1  clk    clknet_leaf_0_clock_root_registers_0_out  511.6 to 513.1 *249.8 to 250.5$$" $$out/top.rst || \
	  { cat $$out/top.rst; echo "no row of spare_c00_sdfh_1 in the spare-flop table"; exit 1; }; \
	run --level sjp_partition --def $(SPARE_CASES)/partition.def --rst $$out/partition.rst \
	  --clock-leaves SS=$(SPARE_CASES)/clock_leaves_partition_SS.txt --clock-leaves FF=$(SPARE_CASES)/clock_leaves_partition_FF.txt || \
	  { cat $$log; echo "the clean partition case failed with its leaf files"; exit 1; }; \
	grep -q "^u_partition3/spare_c01_sdfh_1  clk    u_partition3/clknet_0_clk  491.5 to 492.9 *238.9 to 240.3$$" $$out/partition.rst || \
	  { cat $$out/partition.rst; echo "no row of u_partition3/spare_c01_sdfh_1 in the spare-flop table"; exit 1; }; \
	echo "the clean partition and top cases pass, and their tables list the spare flops"; \
	expect gated_leaf 1 "spare_c01_sdfh_1 is on gated leaf u_gate.gclk, behind u_gate.u_icg" \
	  --level sjp_partition --def $(SPARE_CASES)/partition_gated_leaf.def; \
	expect no_tielo 1 "spare_c00 has no spare_c00_tielo_0 (TIELOx1_ASAP7_75t_L)" \
	  --level sjp_partition --def $(SPARE_CASES)/partition_no_tielo.def; \
	expect se_open 1 "SE of spare_c00_sdfh_1 is open" --level sjp_partition --def $(SPARE_CASES)/partition_se_open.def; \
	expect gate_input 1 "input B of free spare_c01_nand2_0 is on col_valid, not spare_c01_lo or spare_c01_hi" \
	  --level sjp_partition --def $(SPARE_CASES)/partition_gate_input.def; \
	expect flop_d 1 "D of spare_c00_sdfh_0 is on spare_c00_hi, not spare_c00_lo" \
	  --level sjp_partition --def $(SPARE_CASES)/partition_flop_d.def; \
	expect no_spares 1 "no spare clusters" --level sjp_partition --def $(SPARE_CASES)/partition_no_spares.def; \
	expect early_root 1 "spare_c00_sdfh_1 is on leaf clknet_leaf_0_clock_root_ports_0_out of the early port-register root clock_root_ports_0_out" \
	  --level sjp_top --def $(SPARE_CASES)/top_early_root.def; \
	expect leaf_edge 2 "leaf clknet_leaf_0_clock_root_registers_0_out of spare_c00_sdfh_0 spans 457.0 to 513.1 ps at SS, 2.1 ps inside" \
	  --level sjp_top --def $(SPARE_CASES)/top.def --clock-leaves SS=$(SPARE_CASES)/clock_leaves_SS_edge.txt; \
	expect partition_leaves 1 "$(SPARE_CASES)/clock_leaves_SS.txt lists no leaf of u_partition0, u_partition1, u_partition2, u_partition3" \
	  --level sjp_partition --def $(SPARE_CASES)/partition.def --clock-leaves SS=$(SPARE_CASES)/clock_leaves_SS.txt; \
	expect missing 1 "cannot read $(SPARE_CASES)/missing.def" --level sjp_partition --def $(SPARE_CASES)/missing.def; \
	sed 's/( spare_c00_nand2_1 A )/& junk/' $(SPARE_CASES)/partition.def > $$out/partition_garbled.def; \
	expect garbled 1 "$$out/partition_garbled.def:100: cannot read 'junk' in net spare_c00_lo" \
	  --level sjp_partition --def $$out/partition_garbled.def; \
	$(PYTHON) scripts/spare_nearest --level sjp_top --def $(SPARE_CASES)/top.def --instance 'u_control.flag$$_DFF_P_' \
	  --count 1 $$leaves > $$log 2>&1 || { cat $$log; echo "the nearest-spare query failed"; exit 1; }; \
	grep -q "^sdfh   spare_c00_sdfh_1 .* 8.52  clk clknet_leaf_0_clock_root_registers_0_out, SS 511.6 to 513.1 ps, FF 249.8 to 250.5 ps$$" $$log || \
	  { cat $$log; echo "the nearest-spare query did not give spare_c00_sdfh_1"; exit 1; }; \
	if $(PYTHON) scripts/spare_nearest --level sjp_top --def $(SPARE_CASES)/top.def --instance u_control.flg > $$log 2>&1; then \
	  cat $$log; echo "the query of an unknown instance passed"; exit 1; fi; \
	grep -q "FAIL no instance u_control.flg" $$log || { cat $$log; echo "the unknown instance failed for another reason"; exit 1; }; \
	echo "the nearest-spare query finds spare_c00_sdfh_1 beside u_control.flag and refuses an unknown instance"; \
	test -f $(SPARE_PLACED_DEF) || { echo "check-spares-cases: no placed partition at $(SPARE_PLACED_DEF)"; exit 1; }; \
	run --level sjp_partition --def $(SPARE_PLACED_DEF) || { cat $$log; echo "the placed partition failed"; exit 1; }; \
	echo "the placed partition passes: $$(grep '^PASS largest distance' $$log)"; \
	$(CHECKS_PIN) $(PYTHON) $(SPARE_CASES)/drop_cluster --def $(SPARE_PLACED_DEF) --out $$out/partition_dropped.def; \
	if run --level sjp_partition --def $$out/partition_dropped.def; then \
	  cat $$log; echo "the partition with a cluster removed passed"; exit 1; fi; \
	grep -q "^FAIL largest distance .* limit 30 um$$" $$log || \
	  { cat $$log; echo "the partition with a cluster removed failed for another reason"; exit 1; }; \
	echo "the partition with a cluster removed fails as it must: $$(grep '^FAIL largest distance' $$log | cut -c6-)"

# Nearest free spare cells to an instance or a point (um) of one level:
#   make spare-nearest LEVEL=top INSTANCE='u_control.join_inner[0]$_DFF_P_'
#   make spare-nearest LEVEL=partition AT='96.5 40.2'
SPARE_LEVEL    = sjp_$(patsubst sjp_%,%,$(LEVEL))
SPARE_QUERY    = $(if $(filter sjp_top,$(SPARE_LEVEL)),$(TOP_SPARE_DEF),$(PARTITION_SPARE_DEF))
SPARE_NEAR_LEAVES = $(foreach corner,SS FF,$(if $(wildcard $(SPARE_CLOCK_DIR)/clock_leaves_$(corner).txt),\
                    --clock-leaves $(corner)=$(SPARE_CLOCK_DIR)/clock_leaves_$(corner).txt))

# The instance is taken unexpanded, since netlist names hold $
spare-nearest:
	@case "$(SPARE_LEVEL)" in sjp_partition|sjp_top) ;; \
	  *) echo "spare-nearest: give LEVEL=partition or LEVEL=top"; exit 1;; esac
	@test -n '$(value INSTANCE)$(AT)' || { echo "spare-nearest: give INSTANCE=NAME or AT='X Y'"; exit 1; }
	$(PYTHON) scripts/spare_nearest --level $(SPARE_LEVEL) --def $(SPARE_QUERY) \
	  $(if $(value INSTANCE),--instance '$(value INSTANCE)',--at $(AT)) $(SPARE_NEAR_LEAVES)

.PHONY: check-spares check-spares-placed check-spares-cases spare-nearest

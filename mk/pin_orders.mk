# Pin order tables for the neighbours

PIN_ORDER_DEF    ?= $(BUILD)/sjp_top/6_final.def
PIN_ORDER_COMMIT ?= $(shell git rev-parse --short HEAD)
PIN_ORDER_RUN    ?=
PIN_ORDER_TABLES ?= doc
PIN_ORDER_CASES  ?= tests/cases/pin_orders
PIN_ORDER_WORK   ?= $(CHECKS_DIR)/pin_orders

PIN_ORDERS = $(CHECKS_PIN) $(PYTHON) scripts/pin_orders --rtl rtl/sjp_top.sv --pins flow/sjp_top/pins.tcl

# Write the tables from a final DEF; commit them with the layout they name
pin-orders:
	$(PIN_ORDERS) --def $(PIN_ORDER_DEF) --tables $(PIN_ORDER_TABLES) --commit $(PIN_ORDER_COMMIT) \
	  $(if $(PIN_ORDER_RUN),--run $(PIN_ORDER_RUN))

check-pin-orders:
	$(PIN_ORDERS) --def $(PIN_ORDER_DEF) --tables $(PIN_ORDER_TABLES) --check

# The clean case must pass, and each bad case must fail for its own reason.
# The moved pin is compared with tables written from the clean case, so
# that the cases stay valid when the committed tables are renewed.
check-pin-orders-cases:
	@set -e; rm -rf $(PIN_ORDER_WORK); mkdir -p $(PIN_ORDER_WORK); \
	log=$(PIN_ORDER_WORK)/cases.log; \
	$(PIN_ORDERS) --def $(PIN_ORDER_CASES)/clean.def --tables $(PIN_ORDER_WORK) --commit case > $$log 2>&1 || \
	  { cat $$log; echo "the clean case failed"; exit 1; }; \
	$(PIN_ORDERS) --def $(PIN_ORDER_CASES)/clean.def --tables $(PIN_ORDER_WORK) --check > $$log 2>&1 || \
	  { cat $$log; echo "the clean case failed against its own tables"; exit 1; }; \
	echo "the clean case passes, with and without --check"; \
	for case in "missing:pin probe_key2[17] is missing" \
	            "moved:pin result_rows[700] moved: 238.860 um on M5" \
	            "wrong_edge:pin scan_en is on the north edge" \
	            "off_track:pin rst_n on M4 is off its track"; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if $(PIN_ORDERS) --def $(PIN_ORDER_CASES)/$$name.def --tables $(PIN_ORDER_WORK) --check > $$log 2>&1; then \
	    cat $$log; echo "case $$name passed"; exit 1; fi; \
	  grep -qF "FAIL $$message" $$log || { cat $$log; echo "case $$name failed for another reason"; exit 1; }; \
	  test $$(grep -c "^FAIL" $$log) -eq 1 || { cat $$log; echo "case $$name failed more than once"; exit 1; }; \
	  echo "case $$name fails as it must: $$message"; \
	done

.PHONY: pin-orders check-pin-orders check-pin-orders-cases

# ============================================================================
# assert_cases.mk    bench cases that must fire an RTL assertion
# ============================================================================

ASSERT_BUILD ?= build/assert_cases
ASSERT_JOBS  ?= 2

# Case file of tests/cases and the label of the assertion that must stop it
ASSERT_CASES ?= wdat_early:wdat_first_beat

ASSERT_RTL   = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ASSERT_BENCH = $(ASSERT_BUILD)/obj/bench

.PHONY: assert-cases

# ----------------------------------------------------------------------------
# RTL bench
# ----------------------------------------------------------------------------

$(ASSERT_BENCH): $(ASSERT_RTL) tb/bajada_cm_tb.sv $(wildcard tb/*.svh) scripts/power_cells.v \
                 $(MACRO_MODELS) scripts/assert_cases.mk
	mkdir -p $(ASSERT_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -j $(ASSERT_JOBS) --top-module bajada_cm_tb -Itb --Mdir $(ASSERT_BUILD)/obj -o bench \
	  scripts/power_cells.v $(MACRO_MODELS) \
	  $(ASSERT_RTL) tb/bajada_cm_tb.sv > $(ASSERT_BUILD)/build.log 2>&1 \
	  || (tail -n 20 $(ASSERT_BUILD)/build.log; false)

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# A case passes only when its own assertion stops it and the bench has found
# nothing wrong before that. A run that ends with BENCH PASS fails the case.
assert-cases: $(ASSERT_BENCH)
	@failed=0; \
	for item in $(ASSERT_CASES); do \
	  name=$${item%%:*}; label=$${item#*:}; log=$(ASSERT_BUILD)/$$name.log; \
	  $(ASSERT_BENCH) +test=$$name +period_ns=1.25 > $$log 2>&1; code=$$?; \
	  fired=$$(grep -m 1 "Assertion failed in .*\.$$label" $$log); \
	  if [ -n "$$fired" ] && [ $$code -ne 0 ] && ! grep -q '^BENCH PASS$$' $$log && ! grep -q '^FAIL' $$log; then \
	    echo "PASS  $$name: $$fired"; \
	  else \
	    echo "FAIL  $$name: exit $$code, assertion $$label not seen alone ($$log)"; \
	    grep -m 4 '^FAIL\|^BENCH\|%Error' $$log; \
	    failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "ASSERT-CASES PASS"; else echo "ASSERT-CASES FAIL"; exit 1; fi

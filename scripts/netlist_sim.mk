# ============================================================================
# netlist_sim.mk    gate-level reset and scan shift simulations
# ============================================================================

NETSIM_BUILD  ?= build/netsim
NETSIM_PYTHON ?= python3

NETSIM_RESET = $(NETSIM_PYTHON) scripts/reset_xcheck.py --macros $(MACRO_MODELS)
NETSIM_SCAN  = $(NETSIM_PYTHON) scripts/scan_shift.py --macros $(MACRO_MODELS)
NETSIM_FAULT = $(NETSIM_PYTHON) scripts/netlist_fault.py

NETSIM_RESET_DEPS = scripts/gate_netlist.py scripts/reset_xcheck.py scripts/tb_reset_x.v $(MACRO_MODELS)
NETSIM_SCAN_DEPS  = scripts/gate_netlist.py scripts/scan_shift.py scripts/tb_scan_shift.v $(MACRO_MODELS)

.PHONY: reset-xcheck scan-shift netsim-selftest reset-xcheck-selftest scan-shift-selftest
.PHONY: netsim-scan-good netsim-scan-short netsim-scan-si-skip netsim-scan-gate

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

reset-xcheck: NETLIST ?= build/flow/final.v
reset-xcheck: $(NETSIM_RESET_DEPS)
	$(NETSIM_RESET) --netlist $(NETLIST) --out $(NETSIM_BUILD)/reset_xcheck

scan-shift: NETLIST ?= build/flow/final.v
scan-shift: CHAINS  ?= build/flow/scan_chains_ordered.txt
scan-shift: $(NETSIM_SCAN_DEPS)
	$(NETSIM_SCAN) --netlist $(NETLIST) --chains $(CHAINS) --out $(NETSIM_BUILD)/scan_shift

# ----------------------------------------------------------------------------
# Self-tests on bad inputs
# ----------------------------------------------------------------------------

NETSIM_SELF      = $(NETSIM_BUILD)/selftest
NETSIM_SYNTH    ?= build/flow/synth.v
NETSIM_GATE     ?= u_clock_control.g_gate[0].u_gate_group.u_icg
NETSIM_CLK_GATE ?= clock_gate_1
NETSIM_SI_FLOP   = $(shell sed -n 's/^2 600 //p' $(NETSIM_SELF)/scan_chains.txt)
NETSIM_SI_FROM   = $(shell sed -n 's/^2 598 //p' $(NETSIM_SELF)/scan_chains.txt)

# Run $(1), logged to $(2).txt: it must exit nonzero with the last line "$(3) FAIL"
define netsim_must_fail
	@if $(1) > $(2).txt 2>&1; then cat $(2).txt; echo "$(2): passed a bad input"; exit 1; fi
	@tail -n 1 $(2).txt | grep -qx '$(3) FAIL' || { cat $(2).txt; echo "$(2): no $(3) FAIL"; exit 1; }
	@grep '^FAIL' $(2).txt | head -n 8; echo "$(2): failed, as it must"
endef

netsim-selftest: reset-xcheck-selftest scan-shift-selftest

# One region gate held closed through the reset, and a predictor model that
# ORs each write into the word, as the kit's does
NETSIM_OR_MODEL = $(NETSIM_SELF)/fakeram_256x64_or.v

reset-xcheck-selftest: $(NETSIM_RESET_DEPS) scripts/netlist_fault.py
	mkdir -p $(NETSIM_SELF)
	$(NETSIM_FAULT) $(NETSIM_SYNTH) $(NETSIM_SELF)/gate_closed.v '$(NETSIM_GATE)' ENA --tie 0
	$(call netsim_must_fail,$(NETSIM_RESET) --netlist $(NETSIM_SELF)/gate_closed.v \
	  --out $(NETSIM_SELF)/reset_gate_closed,$(NETSIM_SELF)/reset_gate_closed,RESET-X)
	sed 's/\(memory\[addr_in\] <= wd_in\);/\1 | memory[addr_in];/' model/fakeram_256x64.v > $(NETSIM_OR_MODEL)
	$(call netsim_must_fail,$(NETSIM_PYTHON) scripts/reset_xcheck.py \
	  --macros $(NETSIM_OR_MODEL) $(filter-out model/fakeram_256x64.v,$(MACRO_MODELS)) \
	  --netlist $(NETSIM_SYNTH) --out $(NETSIM_SELF)/reset_model_or,$(NETSIM_SELF)/reset_model_or,RESET-X)

$(NETSIM_SELF)/place.v: $(NETSIM_SYNTH) scripts/gate_netlist.py scripts/stitch_test_netlist.py $(MACRO_MODELS)
	mkdir -p $(NETSIM_SELF)
	$(NETSIM_PYTHON) scripts/stitch_test_netlist.py $< $@ $(NETSIM_SELF)/scan_chains.txt \
	  --models $(NETSIM_SELF)/models --macros $(MACRO_MODELS)

# The stitched copy must pass. Its faults are a chain file one flop short,
# an SI pin that skips a flop, and a clock gate with its test enable tied
# low, which only the simulation can see.
scan-shift-selftest: netsim-scan-good netsim-scan-short netsim-scan-si-skip netsim-scan-gate

netsim-scan-good: $(NETSIM_SELF)/place.v $(NETSIM_SCAN_DEPS)
	$(NETSIM_SCAN) --netlist $< --chains $(NETSIM_SELF)/scan_chains.txt --out $(NETSIM_SELF)/scan_good

netsim-scan-short: $(NETSIM_SELF)/place.v $(NETSIM_SCAN_DEPS)
	awk 'NR == FNR { if ($$1 == 3) last = $$2; next } !($$1 == 3 && $$2 == last)' \
	  $(NETSIM_SELF)/scan_chains.txt $(NETSIM_SELF)/scan_chains.txt > $(NETSIM_SELF)/chains_short.txt
	$(call netsim_must_fail,$(NETSIM_SCAN) --netlist $< --chains $(NETSIM_SELF)/chains_short.txt \
	  --out $(NETSIM_SELF)/scan_short,$(NETSIM_SELF)/scan_short,SCAN-SHIFT)

netsim-scan-si-skip: $(NETSIM_SELF)/place.v $(NETSIM_SCAN_DEPS) scripts/netlist_fault.py
	$(NETSIM_FAULT) $< $(NETSIM_SELF)/si_skip.v '$(NETSIM_SI_FLOP)' SI --like '$(NETSIM_SI_FROM)' QN
	$(call netsim_must_fail,$(NETSIM_SCAN) --netlist $(NETSIM_SELF)/si_skip.v \
	  --chains $(NETSIM_SELF)/scan_chains.txt --out $(NETSIM_SELF)/scan_si_skip,$(NETSIM_SELF)/scan_si_skip,SCAN-SHIFT)

netsim-scan-gate: $(NETSIM_SELF)/place.v $(NETSIM_SCAN_DEPS) scripts/netlist_fault.py
	$(NETSIM_FAULT) $< $(NETSIM_SELF)/gate_no_test.v '$(NETSIM_CLK_GATE)' SE --tie 0
	$(call netsim_must_fail,$(NETSIM_SCAN) --netlist $(NETSIM_SELF)/gate_no_test.v \
	  --chains $(NETSIM_SELF)/scan_chains.txt --out $(NETSIM_SELF)/scan_gate_no_test,$(NETSIM_SELF)/scan_gate_no_test,SCAN-SHIFT)

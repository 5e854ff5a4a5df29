# ============================================================================
# Makefile    build, test and sign-off targets of bajada_cm
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/bajada_cm.toml
THREADS ?= 8

.PHONY: all ci test cases check-cases early check-floorplan check-floorplan-selftest check-sources reset-xcheck-synth signoff clean
.PHONY: check-macro-spacing check-macro-spacing-selftest

all: place

# ----------------------------------------------------------------------------
# Function: bench and reference cases
# ----------------------------------------------------------------------------

test:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/function

cases:
	python3 model/refmodel.py

check-cases:
	python3 model/refmodel.py --check

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------

include model/model.mk

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

include flow/flow.mk

# ----------------------------------------------------------------------------
# Own netlist checks
# ----------------------------------------------------------------------------

include model/macros.mk
include scripts/netlist_sim.mk
include scripts/power.mk
include scripts/assert_cases.mk
include scripts/power_loads.mk
include scripts/views.mk
include scripts/lef_compare.mk
include scripts/clock_power.mk
include scripts/parasitics.mk
include scripts/hold_trace.mk

# The four-state reset simulation on the synthesized netlist, for CI
reset-xcheck-synth: $(BUILD)/synth.v
	$(MAKE) --no-print-directory reset-xcheck NETLIST=$(BUILD)/synth.v

early: $(BUILD)/place.odb
	signoff run $(CONFIG) --early $(BUILD)/place.odb -j $(THREADS) --out build/signoff/early

check-floorplan: $(BUILD)/place.odb scripts/check_floorplan.tcl
	CHECK_DB=$(BUILD)/place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# A die one row taller must fail the frozen-outline item
check-floorplan-selftest: $(BUILD)/place.odb scripts/check_floorplan.tcl
	! CHECK_DB=$(BUILD)/place.odb CHECK_FAULT=tall_die openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/check_floorplan_tall_die.txt 2>&1
	grep "^FAIL  frozen die" $(BUILD)/check_floorplan_tall_die.txt

# M4 space in the GDS beyond the SRAM abstract, which the deck judges too
check-macro-spacing: $(BUILD)/final.gds scripts/check_macro_spacing.py
	$(FLOW_PYTHON) scripts/check_macro_spacing.py $< $(FLOW_TOP)

# A routed stub 30 nm from an SRAM rail end must fail it
check-macro-spacing-selftest: $(BUILD)/final.gds scripts/check_macro_spacing.py
	! $(FLOW_PYTHON) scripts/check_macro_spacing.py $< $(FLOW_TOP) --fault stub > $(BUILD)/check_macro_spacing_stub.txt
	grep "^MACRO-SPACING FAIL  1 " $(BUILD)/check_macro_spacing_stub.txt

# The IR feed points in the sign-off configuration follow the floorplan
SOURCES_BUILD ?= $(BUILD)

check-sources: $(BUILD)/floorplan.odb scripts/power_sources.tcl
	SOURCES_DB=$(BUILD)/floorplan.odb SOURCES_BUMPS=$(BUILD)/bumps.txt SOURCES_OUT=$(SOURCES_BUILD)/sources.toml \
	  openroad -no_init -no_splash -exit scripts/power_sources.tcl > $(SOURCES_BUILD)/sources.log
	python3 -c 'import sys; sys.exit(0 if open(sys.argv[1]).read() in open(sys.argv[2]).read() else 1)' \
	  $(SOURCES_BUILD)/sources.toml $(CONFIG) || { echo "$(CONFIG): feed points differ from $(SOURCES_BUILD)/sources.toml"; exit 1; }

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_STEPS = check-cases test assert-cases flow-check early check-floorplan check-floorplan-selftest reset-xcheck-synth

ci: $(CI_STEPS)

# Each step again as ci-STEP, for .ci/run to build side by side with make -j.
# The line of a step is printed only when the step passed.
.PHONY: $(addprefix ci-,$(CI_STEPS))
$(addprefix ci-,$(CI_STEPS)): ci-%: %
	@echo "ci: $* passed"

# The bench and mutant runs share the machine with the flow's 8 threads
ci-test: THREADS = 6

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every result from the sources to GDS, then the command and the own scripts
# side by side (SIGNOFF_JOBS at a time). Every step runs even when another
# failed (make -k), and the target fails if any did. SIGNOFF_ARGS is passed
# to the command, for instance --record. The flow is brought up to date
# here once, and the command and the steps are given its results as old
# files (make -o), which they read and never make.
SIGNOFF_ARGS  ?=
SIGNOFF_JOBS  ?= 2
SIGNOFF_OWN    = check-sources check-floorplan check-macro-spacing reset-xcheck scan-shift vt-share signoff-power-ratio
SIGNOFF_STEPS  = $(addprefix signoff-step-,$(SIGNOFF_OWN))
SIGNOFF_FOLDER = build/signoff/steps

.PHONY: signoff-command signoff-power-ratio $(SIGNOFF_STEPS)

signoff: $(BUILD)/final.gds $(BUILD)/final.png
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) -o $(BUILD)/final.gds -o $(BUILD)/final.png \
	  signoff-command $(SIGNOFF_STEPS) \
	  && echo "make signoff: every step passed" \
	  || { echo "make signoff: a step failed, see above"; exit 1; }

signoff-command: $(BUILD)/final.gds $(BUILD)/final.png
	mkdir -p build/signoff
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/bajada_cm | tee build/signoff/bajada_cm.txt
	tail -n 1 build/signoff/bajada_cm.txt | grep -q '^SIGNOFF PASS'

signoff-power-ratio: $(BUILD)/final.odb
	$(MAKE) --no-print-directory power-ratio NETLIST=$(BUILD)/final.v ODB=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef

# Flow results read by each own step
SIGNOFF_READS_check-sources       = $(BUILD)/floorplan.odb $(BUILD)/bumps.txt
SIGNOFF_READS_check-floorplan     = $(BUILD)/place.odb
SIGNOFF_READS_check-macro-spacing = $(BUILD)/final.gds
SIGNOFF_READS_reset-xcheck        = $(BUILD)/final.v
SIGNOFF_READS_scan-shift          = $(BUILD)/final.v $(BUILD)/scan_chains_ordered.txt
SIGNOFF_READS_vt-share            = $(BUILD)/final.odb
SIGNOFF_READS_signoff-power-ratio = $(BUILD)/final.v $(BUILD)/final.odb $(BUILD)/final.spef

# Output folder variable of each step that writes files
SIGNOFF_OUT_check-sources       = SOURCES_BUILD
SIGNOFF_OUT_reset-xcheck        = NETSIM_BUILD
SIGNOFF_OUT_scan-shift          = NETSIM_BUILD
SIGNOFF_OUT_signoff-power-ratio = POWER_BUILD

# Each own step runs as signoff-step-STEP in $(SIGNOFF_FOLDER)/STEP, which
# is emptied first because a stopped run leaves its files behind. Its flow
# results are passed as old files (-o), so that steps side by side never
# rewrite the same stage stamps in build/flow. Make takes a missing old
# file for an old one, hence the test.
$(SIGNOFF_STEPS): signoff-step-%:
	rm -rf $(SIGNOFF_FOLDER)/$*
	mkdir -p $(SIGNOFF_FOLDER)/$*
	@for file in $(SIGNOFF_READS_$*); do \
	  test -f $$file || { echo "$*: $$file does not exist"; exit 1; }; \
	done
	$(MAKE) --no-print-directory $(addprefix -o ,$(SIGNOFF_READS_$*)) $* $(addsuffix =$(SIGNOFF_FOLDER)/$*,$(SIGNOFF_OUT_$*))

clean:
	rm -rf build/flow build/signoff

# ============================================================================
# eco.mk    revision 1.2 on release 1.1's final database
# ============================================================================

REV12         = build/rev12
REV12_SRC     = $(REV12)/src
REV12_PATCH  ?= eco/scope_floor.patch
REV12_CONFIG  = signoff/bajada_cm_rev12.toml
REV12_COPIED  = rtl model tb tests design.json
REV12_ORIGINALS = $(sort $(filter-out %.pyc,$(shell find $(filter-out design.json,$(REV12_COPIED)) -type f)) design.json)

# Release 1.1's settings, with the revision's build folder
REV12_ENV  = FLOW_BUILD=$(REV12) FLOW_THREADS=$(THREADS) FLOW_DENSITY=$(FLOW_DENSITY) FLOW_ROUTABILITY=$(FLOW_ROUTABILITY) \
             FLOW_SDC=$(FLOW_SDC) FLOW_TOP=$(FLOW_TOP)
REV12_ROAD = env $(REV12_ENV) openroad -no_init -no_splash -exit -threads $(THREADS)
REV12_DRT  = FLOW_DRT_THREADS=$(FLOW_DRT_THREADS) FLOW_DRT_END_ITER=$(FLOW_DRT_END_ITER)

.PHONY: rev12 rev12-src rev12-synth rev12-eco rev12-extract rev12-rounds rev12-final rev12-bench

rev12-src:     $(REV12)/design.json
rev12-synth:   $(REV12)/synth.v
rev12-eco:     $(REV12)/eco.odb
rev12-extract: $(REV12)/eco.spef
rev12-rounds:  $(REV12)/rounds.txt
rev12-final:   $(REV12)/final.odb
rev12:         $(REV12)/final.odb $(REV12)/final.gds

$(REV12):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Stamps by content
# ----------------------------------------------------------------------------

# As flow.mk's stamps, with the file list read when the recipe runs, since
# the patched copy's sources are known only once it exists
define rev12_stamp
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

rev12_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REV12)/design.json)

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

$(REV12)/src.inputs: FORCE | $(REV12)
	$(call rev12_stamp,$(REV12_ORIGINALS) $(REV12_PATCH))

$(REV12_SRC)/design.json: $(REV12)/src.inputs
	rm -rf $(REV12_SRC)
	mkdir -p $(REV12_SRC)
	cp -r $(REV12_COPIED) $(REV12_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(REV12_SRC) < $(REV12_PATCH)
	touch $@

$(REV12)/design.json: $(REV12_SRC)/design.json eco/rev12_design.py
	python3 eco/rev12_design.py $< $@ $(REV12_SRC)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

$(REV12)/synth.inputs: FORCE $(REV12)/design.json
	$(call rev12_stamp,$(rev12_files) flow/synth.tcl flow/kit.tcl,$(REV12_ENV) $(FLOW_SYNTH_ARGS))

$(REV12)/synth.v: $(REV12)/synth.inputs
	$(FLOW_TIME) $(REV12)/synth.time env $(REV12_ENV) FLOW_FILES="$(rev12_files)" $(FLOW_SYNTH_ARGS) \
	  yosys -q -l $(REV12)/synth.log -c flow/synth.tcl
	@tail -n 25 $(REV12)/synth_stat.txt

# ----------------------------------------------------------------------------
# Function of the patched copy
# ----------------------------------------------------------------------------

# The patched bench's runs on the patched RTL, for CI
rev12-bench: $(REV12)/design.json
	signoff run $(REV12_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/rev12_bench

# ----------------------------------------------------------------------------
# Cone copy, placement and routing on release 1.1's final database
# ----------------------------------------------------------------------------

$(REV12)/eco.inputs: FORCE | $(REV12)
	$(call rev12_stamp,$(FLOW_SOURCES) eco/scope_floor_eco.tcl eco/pin_straddle.py,$(REV12_ENV) $(REV12_DRT))

$(REV12)/eco.odb: $(BUILD)/final.odb $(BUILD)/synth.v $(REV12)/synth.v $(REV12)/eco.inputs
	$(FLOW_TIME) $(REV12)/eco.time env $(REV12_ENV) FLOW_THREADS=$(FLOW_DRT_THREADS) $(REV12_DRT) \
	  ECO_START=$(BUILD)/final.odb ECO_OLD_NETLIST=$(BUILD)/synth.v ECO_NEW_NETLIST=$(REV12)/synth.v \
	  ECO_CHAINS=$(BUILD)/scan_chains_ordered.txt \
	  openroad -no_init -no_splash -exit -threads $(FLOW_DRT_THREADS) -log $(REV12)/eco.log eco/scope_floor_eco.tcl \
	  > $(REV12)/eco.out 2>&1 || { tail -n 5 $(REV12)/eco.out; false; }
	@cat $(REV12)/eco_summary.txt

$(REV12)/eco_extract.inputs: FORCE | $(REV12)
	$(call rev12_stamp,$(FLOW_SOURCES) flow/eco_extract.tcl,$(REV12_ENV))

$(REV12)/eco.spef: $(REV12)/eco.odb $(REV12)/eco_extract.inputs
	$(FLOW_TIME) $(REV12)/eco_extract.time env $(REV12_ENV) FLOW_EXTRACT_STAGE=eco \
	  openroad -no_init -no_splash -exit -threads $(THREADS) -log $(REV12)/eco_extract.log flow/eco_extract.tcl \
	  > $(REV12)/eco_extract.out 2>&1 || { tail -n 5 $(REV12)/eco_extract.out; false; }

# ----------------------------------------------------------------------------
# Judged repair rounds, only for a miss
# ----------------------------------------------------------------------------

$(REV12)/rounds.inputs: FORCE | $(REV12)
	$(call rev12_stamp,$(FLOW_SOURCES) $(FLOW_SDC_DEPS) eco/rev12_rounds.sh eco/rev12_round.tcl eco/pin_straddle.py \
	  flow/eco_judge.tcl flow/eco_extract.tcl,$(REV12_ENV) $(REV12_DRT) FLOW_ECO_ROUNDS=$(FLOW_ECO_ROUNDS))

# rounds.txt names the database that the finish stage reads: eco, or eco2
# where the judge found a miss and the rounds ran
$(REV12)/rounds.txt: $(REV12)/eco.odb $(REV12)/eco.spef $(REV12)/rounds.inputs
	env $(REV12_ENV) $(REV12_DRT) FLOW_ECO_ROUNDS=$(FLOW_ECO_ROUNDS) eco/rev12_rounds.sh

# ----------------------------------------------------------------------------
# Results of the revision, beside the release's
# ----------------------------------------------------------------------------

$(REV12)/finish.inputs: FORCE | $(REV12)
	$(call rev12_stamp,$(FLOW_SOURCES) $(FLOW_SDC_DEPS) flow/finish.tcl,$(REV12_ENV))

$(REV12)/final.odb: $(REV12)/rounds.txt $(REV12)/finish.inputs
	$(FLOW_TIME) $(REV12)/finish.time env $(REV12_ENV) FLOW_FINISH_FROM=$$(cat $(REV12)/rounds.txt) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) -log $(REV12)/finish.log flow/finish.tcl \
	  > $(REV12)/finish.out 2>&1 || { tail -n 5 $(REV12)/finish.out; false; }
	@cat $(REV12)/final_summary.txt

$(REV12)/final.gds: $(REV12)/final.odb flow/gds.py
	$(FLOW_PYTHON) flow/gds.py $(REV12)/final.def $@ $(FLOW_TOP) > $(REV12)/gds.log 2>&1 || { tail $(REV12)/gds.log; false; }
	@tail -n 1 $(REV12)/gds.log

# ----------------------------------------------------------------------------
# Sign-off of the revision
# ----------------------------------------------------------------------------

# The command on the revision's configuration and the own steps on its
# netlist, SPEF and chains, each step in a folder of its own emptied first.
# The floorplan, feed points and outline are release 1.1's and are not
# judged again.
REV12_OWN   = check-macro-spacing reset-xcheck scan-shift vt-share power-ratio
REV12_STEPS = $(addprefix rev12-step-,$(REV12_OWN))
REV12_STEP_FOLDER = build/signoff/rev12_steps

REV12_STEP_ARGS_check-macro-spacing = BUILD=$(REV12)
REV12_STEP_ARGS_reset-xcheck        = NETLIST=$(REV12)/final.v NETSIM_BUILD=$(REV12_STEP_FOLDER)/reset-xcheck
REV12_STEP_ARGS_scan-shift          = NETLIST=$(REV12)/final.v CHAINS=$(REV12)/scan_chains_ordered.txt NETSIM_BUILD=$(REV12_STEP_FOLDER)/scan-shift
REV12_STEP_ARGS_vt-share            = VT_ODB=$(REV12)/final.odb
REV12_STEP_ARGS_power-ratio         = NETLIST=$(REV12)/final.v ODB=$(REV12)/final.odb SPEF=$(REV12)/final.spef POWER_BUILD=$(REV12_STEP_FOLDER)/power-ratio

.PHONY: signoff-rev12 rev12-command $(REV12_STEPS)

signoff-rev12: $(REV12)/final.gds
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) rev12-command $(REV12_STEPS) \
	  && echo "make signoff-rev12: every step passed" \
	  || { echo "make signoff-rev12: a step failed, see above"; exit 1; }

rev12-command:
	mkdir -p build/signoff
	signoff run $(REV12_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/rev12 | tee build/signoff/rev12.txt
	tail -n 1 build/signoff/rev12.txt | grep -q '^SIGNOFF PASS'

$(REV12_STEPS): rev12-step-%:
	rm -rf $(REV12_STEP_FOLDER)/$*
	mkdir -p $(REV12_STEP_FOLDER)/$*
	@for file in $(REV12)/final.v $(REV12)/final.odb $(REV12)/final.spef $(REV12)/final.gds $(REV12)/scan_chains_ordered.txt; do \
	  test -f $$file || { echo "$*: $$file does not exist"; exit 1; }; \
	done
	$(MAKE) --no-print-directory -o $(REV12)/final.gds -o $(REV12)/final.odb $* $(REV12_STEP_ARGS_$*)

# ----------------------------------------------------------------------------
# Views, power and IR margin of the revision
# ----------------------------------------------------------------------------

REV12_VIEWS = VIEWS_ODB=$(REV12)/final.odb VIEWS_GDS=$(REV12)/final.gds VIEWS_BUILD=build/rev12_views
REV12_LOADS = LOADS_BUILD=build/rev12_loads CONFIG=$(REV12_CONFIG)

.PHONY: rev12-views rev12-check-views rev12-power rev12-ir-margin

rev12-views:
	$(MAKE) --no-print-directory views $(REV12_VIEWS)

rev12-check-views:
	$(MAKE) --no-print-directory check-views $(REV12_VIEWS)

rev12-power:
	$(MAKE) --no-print-directory power NETLIST=$(REV12)/final.v ODB=$(REV12)/final.odb SPEF=$(REV12)/final.spef $(REV12_LOADS)

# Drop from the revision's whole sign-off run, and its power table
rev12-ir-margin:
	$(MAKE) --no-print-directory ir-margin BUILD=$(REV12) IR_REPORT=build/signoff/rev12/report.json $(REV12_LOADS)

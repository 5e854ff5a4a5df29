# ============================================================================
# views.mk    hand-off views of bajada_cm and their check
# ============================================================================

VIEWS_BUILD  ?= build/views
VIEWS_WORK    = $(VIEWS_BUILD)/work
VIEWS_ODB    ?= $(BUILD)/final.odb
VIEWS_GDS    ?= $(BUILD)/final.gds
VIEWS_TOP    ?= bajada_cm
VIEWS_JOBS   ?= 4
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)

VIEWS_CORNERS ?= SS TT FF
VIEWS_MODES   ?= func shift

# Frozen outline of the die, in um
VIEWS_DIE ?= 142.56 226.80

# Each model is timed against the block on VIEWS_ARCS input and output
# ports. An arc agrees within 10 ps or 5% of the block's figure, whichever
# is larger.
VIEWS_ARCS    ?= 4
VIEWS_TOL_PS  ?= 10
VIEWS_TOL_PCT ?= 5

VIEWS_ROAD = openroad -no_init -no_splash -exit -threads 1
VIEWS_TIME = /usr/bin/time -f '%e s, %M kB' -o

VIEWS_BASE = $(VIEWS_BUILD)/$(VIEWS_TOP)
VIEWS_FILES = $(VIEWS_BASE).gds $(VIEWS_BASE).lef $(VIEWS_BASE).v $(VIEWS_BASE).phys.v \
              $(foreach c,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(c).spef $(VIEWS_BASE)_$(c).lib) \
              $(foreach m,$(VIEWS_MODES),$(VIEWS_BASE).$(m).sdc)

.PHONY: views views-files check-views check-views-selftest clock-latency

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The flow's results are read here and never made. The views follow the
# checksums of the final database and GDS, not their make targets.
views:
	@for file in $(VIEWS_ODB) $(VIEWS_GDS); do \
	  test -f $$file || { echo "VIEWS FAIL $$file does not exist"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-files
	@ls -l $(VIEWS_FILES)

views-files: $(VIEWS_FILES)

$(VIEWS_WORK)/inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(VIEWS_ODB) $(VIEWS_GDS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# One OpenROAD session: name, script, then its variables
define views_road
env $(3) $(VIEWS_TIME) $(VIEWS_WORK)/$(1).time $(VIEWS_ROAD) -log $(VIEWS_WORK)/$(1).log scripts/$(2) \
  > $(VIEWS_WORK)/$(1).out 2>&1 || { tail -n 5 $(VIEWS_WORK)/$(1).out; false; }
endef

$(VIEWS_BASE).gds: $(VIEWS_WORK)/inputs
	cp $(VIEWS_GDS) $@

$(VIEWS_BASE).lef $(VIEWS_BASE).v $(VIEWS_BASE).phys.v &: $(VIEWS_WORK)/inputs scripts/views_abstract.tcl
	$(call views_road,abstract,views_abstract.tcl,VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_BUILD) VIEWS_TOP=$(VIEWS_TOP))

$(VIEWS_WORK)/extracted.spef: $(VIEWS_WORK)/inputs scripts/views_extract.tcl flow/kit.tcl
	$(call views_road,extract,views_extract.tcl,VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$@)

$(VIEWS_BASE)_%.spef: $(VIEWS_WORK)/extracted.spef
	cp $< $@

# Written with every corner loaded, so that one reference register serves
$(VIEWS_BASE).%.sdc: $(VIEWS_WORK)/extracted.spef scripts/views_sdc.tcl $(wildcard constraints/*.sdc)
	$(call views_road,sdc_$*,views_sdc.tcl,VIEWS_MODE=$* VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$< VIEWS_OUT=$@)

# The models' constraints give each driven port the transition of its
# driver instead of the driver itself, which the parent times at the pin
.SECONDARY: $(foreach c,$(VIEWS_CORNERS),$(VIEWS_WORK)/model_$(c).sdc)

$(VIEWS_WORK)/model_%.sdc: $(VIEWS_BASE).func.sdc $(VIEWS_BASE)_%.spef scripts/views_ports.tcl flow/kit.tcl
	$(call views_road,ports_$*,views_ports.tcl,VIEWS_CORNER=$* VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_BASE)_$*.spef \
	  VIEWS_SDC=$(VIEWS_BASE).func.sdc VIEWS_OUT=$@)

# One session for each corner
$(VIEWS_BASE)_%.lib: $(VIEWS_WORK)/model_%.sdc $(VIEWS_BASE)_%.spef scripts/views_model.tcl flow/kit.tcl
	$(call views_road,model_$*,views_model.tcl,VIEWS_CORNER=$* VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_BASE)_$*.spef \
	  VIEWS_SDC=$< VIEWS_OUT=$@)

# ----------------------------------------------------------------------------
# Clock latency for top-level balancing
# ----------------------------------------------------------------------------

# One session for each corner, on the final database and the views' SPEF
.PHONY: clock-latency
clock-latency: $(foreach c,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(c).spef) scripts/clock_latency.tcl
	@for corner in $(VIEWS_CORNERS); do \
	  out=$(VIEWS_WORK)/latency_$$corner.out; \
	  env LATENCY_CORNER=$$corner LATENCY_ODB=$(VIEWS_ODB) LATENCY_SPEF=$(VIEWS_BASE)_$$corner.spef \
	    $(VIEWS_ROAD) -log $(VIEWS_WORK)/latency_$$corner.log scripts/clock_latency.tcl > $$out 2>&1 \
	    || { tail -n 5 $$out; echo "CLOCK-LATENCY FAIL $$corner"; exit 1; }; \
	  grep -q "^LATENCY-DONE $$corner" $$out || { tail -n 5 $$out; echo "CLOCK-LATENCY FAIL $$corner"; exit 1; }; \
	  grep '^LATENCY ' $$out; \
	done

# ----------------------------------------------------------------------------
# Own check of the views
# ----------------------------------------------------------------------------

VIEWS_CHECK = $(VIEWS_PYTHON) scripts/check_views.py --top $(VIEWS_TOP) --die $(VIEWS_DIE) \
              --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) --arcs $(VIEWS_ARCS) \
              --tolerance-ps $(VIEWS_TOL_PS) --tolerance-pct $(VIEWS_TOL_PCT) --odb $(VIEWS_ODB) --jobs 3

check-views: scripts/check_views.py scripts/views_timing.tcl
	$(VIEWS_CHECK) --views $(VIEWS_BUILD) --work $(VIEWS_BUILD)/check

# Each bad copy must fail its own item. The copies link every view but the
# spoilt one. Only the structural part is run on them, and the late model
# is timed at its own corner alone.
VIEWS_FAULTS = lef_pin:pins lef_outline:outline gds_label:pins gds_outline:outline lib_cut:parse \
               lib_late:timing

check-views-selftest: scripts/check_views.py scripts/views_fault.py scripts/views_timing.tcl
	@for pair in $(VIEWS_FAULTS); do \
	  fault=$${pair%%:*}; item=$${pair##*:}; copy=$(VIEWS_BUILD)/selftest/$$fault; \
	  scope="--parts structure"; expect="^FAIL $$item "; \
	  if [ $$item = timing ]; then scope="--corners TT"; expect="^FAIL timing TT output "; fi; \
	  $(VIEWS_PYTHON) scripts/views_fault.py --views $(VIEWS_BUILD) --top $(VIEWS_TOP) --fault $$fault --out $$copy \
	    || exit 1; \
	  if $(VIEWS_CHECK) --views $$copy --work $$copy/check $$scope > $$copy/check.txt 2>&1; then \
	    echo "$$fault: the check passed"; exit 1; \
	  fi; \
	  grep "$$expect" $$copy/check.txt || { echo "$$fault: $$item did not fail"; cat $$copy/check.txt; exit 1; }; \
	done
	@echo "CHECK-VIEWS-SELFTEST PASS"

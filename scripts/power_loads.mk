# ============================================================================
# power_loads.mk    block power table and IR drop margin
# ============================================================================

LOADS_BUILD ?= build/loads
LOADS_OUT    = $(LOADS_BUILD)/power_table
LOADS_SDC   ?= constraints/bajada_cm.func.sdc
LOADS_JOBS  ?= 3

# Each rail may drop 3% at 1.25 times full-load power (specification limits)
IR_RAIL_PCT ?= 3
IR_SCALE    ?= 1.25
IR_REPORT   ?= build/signoff/bajada_cm/report.json

.PHONY: power ir-margin

# ----------------------------------------------------------------------------
# Power by load window
# ----------------------------------------------------------------------------

# The windows are the power-ratio run's own, dumped into a folder of ours.
# That run also fails on its ratio limits, so its result is shown and its
# dumps are read all the same. A dump older than this call fails the table.
power: NETLIST ?= $(BUILD)/final.v
power: ODB     ?= $(BUILD)/final.odb
power: SPEF    ?= $(BUILD)/final.spef
power: POWER_BUILD = $(LOADS_BUILD)/power
power: scripts/power_loads.py scripts/power_loads.tcl
	@for file in $(NETLIST) $(ODB) $(SPEF); do \
	  test -f $$file || { echo "POWER-TABLE FAIL $$file does not exist"; exit 1; }; \
	done
	mkdir -p $(LOADS_OUT)
	touch $(LOADS_OUT)/start
	$(MAKE) --no-print-directory power-ratio POWER_BUILD=$(POWER_BUILD) NETLIST=$(NETLIST) ODB=$(ODB) SPEF=$(SPEF) \
	  || echo "power-ratio failed; its window dumps are read all the same"
	python3 scripts/power_loads.py --windows $(POWER_RUN_DIR) --since $(LOADS_OUT)/start \
	  --netlist $(NETLIST) --odb $(ODB) --spef $(SPEF) --sdc $(LOADS_SDC) --config $(CONFIG) \
	  --scope $(POWER_SCOPE) --min-coverage $(POWER_MIN_COVERAGE) --jobs $(LOADS_JOBS) --out $(LOADS_OUT)

# ----------------------------------------------------------------------------
# IR drop against the rail budget
# ----------------------------------------------------------------------------

ir-margin: scripts/ir_margin.py
	python3 scripts/ir_margin.py --report $(IR_REPORT) --config $(CONFIG) --odb $(BUILD)/final.odb \
	  --rail-pct $(IR_RAIL_PCT) --scale $(IR_SCALE) $(if $(wildcard $(LOADS_OUT)/power.csv),--table $(LOADS_OUT)/power.csv)

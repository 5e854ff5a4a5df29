# ============================================================================
# power.mk    power-ratio and SLVT-share checks of bajada_cm
# ============================================================================

POWER_BUILD ?= build/power

# NETLIST, ODB and SPEF come from the command line. Without NETLIST the
# netlist is written from ODB, or the synthesized one is taken.
POWER_SOURCE   = $(or $(NETLIST),$(ODB),build/flow/synth.v)
POWER_FROM_ODB = $(and $(ODB),$(if $(NETLIST),,yes))

POWER_JOBS            ?= 3
POWER_IDLE_LIMIT      ?= 0.15
POWER_QUARTER_LIMIT   ?= 0.40
POWER_MIN_COVERAGE    ?= 0.95
POWER_MAX_UNANNOTATED ?= 0
POWER_SCOPE           ?= power_window/bench/dut

VT_ODB       ?= $(or $(ODB),build/flow/final.odb)
VT_LIMIT_PCT ?= 28

POWER_KIT_VERILOG  = $(FLOW_HOME)/platforms/asap7/verilog
POWER_RUN_DIR      = $(POWER_BUILD)/power/$(basename $(notdir $(POWER_SOURCE)))
POWER_NETLIST      = $(POWER_RUN_DIR)/netlist.v
POWER_BENCH_FILES  = tb/bajada_cm_tb.sv $(wildcard tb/*.svh)
POWER_ROAD         = openroad -no_init -no_splash -exit

.PHONY: power-ratio vt-share vt-share-netlist power-netlist-check

# ----------------------------------------------------------------------------
# Netlist under check
# ----------------------------------------------------------------------------

# The flow's results are read, never made, from here: the netlist is copied
# into the run folder on every call and replaced only when its text changes,
# so that the bench is rebuilt for a new netlist alone
$(POWER_NETLIST): power-netlist-check
	mkdir -p $(@D)
	test -f $(POWER_SOURCE) || { echo "POWER-RATIO FAIL $(POWER_SOURCE) does not exist"; false; }
	$(if $(POWER_FROM_ODB), \
	  NETLIST_ODB=$(ODB) NETLIST_OUT=$@.new $(POWER_ROAD) -threads 1 scripts/write_netlist.tcl > $@.log, \
	  cp $(POWER_SOURCE) $@.new)
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Run-time copies of the kit's R models under the L and SL names, without
# the UDP tables, which Verilator cannot read
$(POWER_BUILD)/cells/cells.v: scripts/power_cells.v scripts/power.mk
	mkdir -p $(@D)
	for vt in R L SL; do \
	  for group in AO INVBUF OA SIMPLE; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	      $(POWER_KIT_VERILOG)/stdcell/asap7sc7p5t_$${group}_RVT_TT_201020.v; \
	  done; \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" scripts/power_cells.v; \
	done > $@

# ----------------------------------------------------------------------------
# Gate-level bench
# ----------------------------------------------------------------------------

$(POWER_RUN_DIR)/obj/gate_bench: $(POWER_NETLIST) $(POWER_BUILD)/cells/cells.v $(POWER_BENCH_FILES) \
                                 $(MACRO_MODELS) scripts/power_window.sv scripts/power_trace.vlt
	mkdir -p $(POWER_RUN_DIR)
	/usr/bin/time -f '%e s, %M kB' -o $(POWER_RUN_DIR)/verilate.time \
	verilator --binary --timing --trace --trace-underscore --timescale 1ns/1ps \
	  -j $(POWER_JOBS) --top-module power_window -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -Itb --Mdir $(POWER_RUN_DIR)/obj -o gate_bench \
	  scripts/power_trace.vlt $(POWER_NETLIST) $(POWER_BUILD)/cells/cells.v $(MACRO_MODELS) \
	  tb/bajada_cm_tb.sv scripts/power_window.sv > $(POWER_RUN_DIR)/verilate.log 2>&1 \
	  || (tail -n 20 $(POWER_RUN_DIR)/verilate.log; false)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

power-ratio: $(POWER_RUN_DIR)/obj/gate_bench scripts/power_ratio.py scripts/power_ratio.tcl
	python3 scripts/power_ratio.py --bench $< --netlist $(POWER_NETLIST) --odb "$(ODB)" --spef "$(SPEF)" \
	  --build $(POWER_RUN_DIR) --scope $(POWER_SCOPE) --jobs $(POWER_JOBS) \
	  --idle-limit $(POWER_IDLE_LIMIT) --quarter-limit $(POWER_QUARTER_LIMIT) \
	  --min-coverage $(POWER_MIN_COVERAGE) --max-unannotated-drivers $(POWER_MAX_UNANNOTATED)

vt-share:
	VT_ODB=$(VT_ODB) VT_LIMIT_PCT=$(VT_LIMIT_PCT) $(POWER_ROAD) -threads 1 scripts/vt_share.tcl

# Before placement the synthesized netlist stands in for the database
vt-share-netlist:
	VT_ODB= VT_NETLIST=$(or $(NETLIST),build/flow/synth.v) VT_LIMIT_PCT=$(VT_LIMIT_PCT) $(POWER_ROAD) -threads 1 scripts/vt_share.tcl

# Project checks beside sign-off: reset X check, clock gating, Vt mix,
# utilization, floorplan and power at three loads. Each prints FIGURE lines
# and ends with PASS or FAIL.
#
#   make xcheck gating vt-mix utilization floorplan-check power-loads
#   make own-checks        all of them
#   make own-selftest      each check on a bad input, which must fail

OWN_DIR    ?= build/own
OWN_CPUS   ?= 0-3
OWN_STAGE  ?= $(if $(wildcard build/mipg/final/mipg.def),final,place)
OWN_CACHE  ?= build/own/poppy
OWN_TOP    ?=
OWN_PARTITION ?=
OWN_PIN    := taskset -c $(OWN_CPUS)
OWN_PYTHON := $(OWN_PIN) openroad -python -no_splash -exit

# The timer of the hand-off read-back's netlist sessions: the layout tool,
# whose timer writes the hand-off Liberty (Project checks, "Hand-off views")
HANDOFF_TIMER := laypnr

# $(call own_report,LOG,COMMAND): run, keep the log and print it without
# the tool's info lines. Only exit 0 with PASS as the last line passes, so
# that a crash or a run cut short still ends as FAIL. A failing check whose
# target name heads a row of signoff/pending prints that row. It still
# fails, unless OWN_PENDING is allow (continuous integration, where a
# listed miss may land).
OWN_PENDING ?=
define own_report
mkdir -p $(dir $(1)); \
( $(2) ) > $(1) 2>&1; rc=$$?; \
grep -v -E '^\[INFO|^OpenROAD|^Features|^This program|^Components|ORD-0039' $(1); \
last=$$(tail -n 1 $(1)); \
if [ $$rc -eq 0 ] && [ "$$last" = PASS ]; then exit 0; fi; \
if [ "$$last" != FAIL ]; then echo FAIL; fi; \
row=$$(grep -E '^$@[[:space:]]' signoff/pending 2>/dev/null | head -n 1); \
if [ -n "$$row" ]; then echo "listed in signoff/pending: $$row"; if [ "$(OWN_PENDING)" = allow ]; then exit 0; fi; fi; \
exit 1
endef

.PHONY: own-checks own-selftest xcheck gating vt-mix utilization floorplan-check power-loads

own-checks: xcheck gating vt-mix utilization floorplan-check

# Four-state reset check of the RTL in the simulator
XCHECK_RTL   := $(sort $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') rtl/mipg_rq_fifo.v)
XCHECK_FILES := $(sort $(wildcard tb/models/*.v)) $(XCHECK_RTL) tb/mipg_xcheck_tb.sv
XCHECK_ARGS  ?=

$(OWN_DIR)/xcheck.f: $(XCHECK_FILES) design.json
	mkdir -p $(@D)
	printf '%s\n' $(XCHECK_FILES) > $@

xcheck: $(OWN_DIR)/xcheck.f
	@$(call own_report,$(OWN_DIR)/xcheck.log,$(OWN_PIN) poppy sim -f $< --top mipg_xcheck_tb \
	    --timescale 1ns/1ps --threads 4 --build-threads 4 --cache $(OWN_CACHE) --seed 1 $(XCHECK_ARGS))

# Layout figures, on the latest stage that both levels have. OWN_TOP and
# OWN_PARTITION replace a level's DEF.
OWN_LEVELS = --stage $(1) $(if $(OWN_TOP),--top $(OWN_TOP)) $(if $(OWN_PARTITION),--partition $(OWN_PARTITION))

gating:
	@$(call own_report,$(OWN_DIR)/gating.log,$(OWN_PYTHON) scripts/gating.py $(call OWN_LEVELS,$(OWN_STAGE)))

vt-mix:
	@$(call own_report,$(OWN_DIR)/vt_mix.log,$(OWN_PYTHON) scripts/vt_mix.py $(call OWN_LEVELS,$(OWN_STAGE)))

utilization:
	@$(call own_report,$(OWN_DIR)/utilization.log,$(OWN_PYTHON) scripts/utilization.py $(call OWN_LEVELS,place))

floorplan-check:
	@$(call own_report,$(OWN_DIR)/floorplan.log,$(OWN_PYTHON) scripts/floorplan_check.py $(call OWN_LEVELS,$(OWN_STAGE)))

# Power at three loads: gate-level runs of the testbench on the layout's
# netlists, a first run for the window and a second that records the
# activity inside it. The second run is stopped at the window's end, so its
# exit code is not read; power_loads.py checks the length of its activity.
POWER_DIR   ?= $(OWN_DIR)/power
POWER_RUNS  := workload quarter idle
POWER_SPEF_mipg     ?= $(wildcard build/mipg/final/mipg.spef)
POWER_SPEF_mipg_enc ?= $(wildcard build/mipg_enc/final/mipg_enc.spef)
POWER_SIM = $(OWN_PIN) poppy sim -f $(POWER_DIR)/gate.f --top mipg_tb --timescale 1ns/1ps \
    --threads 4 --build-threads 4 --cache $(POWER_DIR)/poppy --seed 1 +period_ns=0.68

# The DEFs are copied first, so that simulation and power analysis read
# the same layout while the flow goes on writing its own.
define power_netlist
$(POWER_DIR)/$(1).def: build/$(1)/$(OWN_STAGE)/$(1).def
	mkdir -p $$(@D)
	cp $$< $$@

$(POWER_DIR)/$(1).v: $(POWER_DIR)/$(1).def scripts/write_netlist.tcl
	LEVEL=$(1) DEF=$$< NETLIST=$$@ $(OWN_PIN) openroad -no_splash -exit scripts/write_netlist.tcl > $$@.log 2>&1 || (tail -n 5 $$@.log; exit 1)
endef
$(eval $(call power_netlist,mipg))
$(eval $(call power_netlist,mipg_enc))

$(POWER_DIR)/cells.v: $(POWER_DIR)/mipg.v $(POWER_DIR)/mipg_enc.v scripts/cell_models.py
	python3 scripts/cell_models.py $@ $(POWER_DIR)/mipg.v $(POWER_DIR)/mipg_enc.v

POWER_FILES = $(POWER_DIR)/cells.v tb/models/fakeram7_256x32.v tb/models/fakeram7_64x256.v \
    $(POWER_DIR)/mipg_enc.v $(POWER_DIR)/mipg.v tb/mipg_tb_mem.sv tb/mipg_tb_ahb.sv tb/mipg_tb_pt.sv tb/mipg_tb.sv

$(POWER_DIR)/gate.f: $(POWER_FILES)
	printf '%s\n' $(POWER_FILES) > $@

$(POWER_DIR)/%.log: $(POWER_DIR)/gate.f
	/usr/bin/time -f 'elapsed %e s' $(POWER_SIM) +test=$* > $@.new 2>&1; tail -n 3 $@.new
	python3 scripts/power_window.py $@.new $* > /dev/null
	mv $@.new $@

$(POWER_DIR)/%.saif: $(POWER_DIR)/%.log
	window=$$(python3 scripts/power_window.py $< $*) && set -- $$window && \
	( /usr/bin/time -f 'elapsed %e s' $(POWER_SIM) +test=$* --activity $@.new --activity-scope mipg_tb.dut \
	    --activity-from $$1 -timeout $$2 > $(POWER_DIR)/$*.activity.log 2>&1 || true )
	mv $@.new $@

.PRECIOUS: $(POWER_DIR)/%.log $(POWER_DIR)/%.saif $(POWER_DIR)/%.def

power-loads: $(addprefix $(POWER_DIR)/,$(addsuffix .saif,$(POWER_RUNS)))
	@$(call own_report,$(POWER_DIR)/power.log,python3 scripts/power_loads.py --dir $(POWER_DIR) \
	    --cpus $(OWN_CPUS) \
	    $(if $(POWER_SPEF_mipg),--spef-top $(POWER_SPEF_mipg)) \
	    $(if $(POWER_SPEF_mipg_enc),--spef-partition $(POWER_SPEF_mipg_enc)))

# Bad inputs: each run must fail
$(OWN_DIR)/faults/clk_south.def: build/mipg/place/mipg.def scripts/move_pin.py
	mkdir -p $(@D)
	python3 scripts/move_pin.py $< $@ clk

# The partition with every LVT cell swapped for its SLVT twin
$(OWN_DIR)/faults/all_slvt.def: build/mipg_enc/place/mipg_enc.def
	mkdir -p $(@D)
	sed -E 's/^( *- [^ ]+ [A-Za-z0-9_]+_ASAP7_75t)_L /\1_SL /' $< > $@

own-selftest: $(OWN_DIR)/faults/clk_south.def $(OWN_DIR)/faults/all_slvt.def
	@for entry in \
	    ".;xcheck XCHECK_ARGS=+skip_reset=hresetn OWN_DIR=$(OWN_DIR)/faults" \
	    ".;xcheck XCHECK_ARGS=+skip_reset=rst_n OWN_DIR=$(OWN_DIR)/faults" \
	    ".;gating OWN_TOP=build/mipg_enc/place/mipg_enc.def OWN_DIR=$(OWN_DIR)/faults" \
	    ".;vt-mix OWN_STAGE=missing OWN_DIR=$(OWN_DIR)/faults" \
	    ".;vt-mix OWN_PARTITION=$(OWN_DIR)/faults/all_slvt.def OWN_DIR=$(OWN_DIR)/faults" \
	    ".;utilization OWN_TOP=build/mipg_enc/place/mipg_enc.def OWN_DIR=$(OWN_DIR)/faults" \
	    "^FAULT mipg: pin sides .*clk on south;floorplan-check OWN_TOP=$(OWN_DIR)/faults/clk_south.def OWN_DIR=$(OWN_DIR)/faults"; do \
	  expected=$${entry%%;*}; run=$${entry#*;}; \
	  if $(MAKE) --no-print-directory $$run > $(OWN_DIR)/faults/last.log 2>&1; then \
	    echo "selftest: '$$run' passed on a bad input"; exit 1; \
	  elif ! grep -q -E "$$expected" $(OWN_DIR)/faults/last.log; then \
	    echo "selftest: '$$run' failed without '$$expected'"; exit 1; \
	  else \
	    echo "selftest: '$$run' failed as it must: $$( (grep -E '^(FAULT|ERROR|UNKNOWN)' $(OWN_DIR)/faults/last.log | grep -E "$$expected"; grep '^FIGURE' $(OWN_DIR)/faults/last.log | tail -n 1) | head -n 1)"; \
	  fi; \
	done
	@echo PASS

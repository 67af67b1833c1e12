# Flat timing across the hierarchy and clock reports of the routed levels,
# each a laypnr session of one corner (and mode). Every run prints FIGURE
# lines and ends with PASS or FAIL, as in tools/own.mk.
#
#   make flat-timing             the top at SS, TT and FF in both modes
#   make flat-timing-selftest    bad inputs, each of which must fail
#   make clock-report            clocks of both levels at SS and FF
#
# FLAT_LEVEL=mipg_enc times the partition alone. FLAT_ESTIMATE_FROM names
# the database of a level that is not routed yet (build/mipg/cts/mipg.odb):
# its netlist and placement-estimated parasitics are written first, and
# its runs always fail. CLOCK_STAGE=cts does the same for clock-report.
# FLAT_BUILD points both at copies of the build folders.

FLAT_DIR     ?= build/own/flat
FLAT_BUILD   ?= build
FLAT_LEVEL   ?= mipg
FLAT_CORNERS ?= ss tt ff
FLAT_MODES   ?= func shift
FLAT_JOBS    ?= 2
FLAT_ESTIMATE_FROM ?=
FLAT_PNR     := laypnr -threads 4 -no_splash -exit
FLAT_TIME     = /usr/bin/time -f '%e s %M kB' -o $(1)

FLAT_OUT      := $(if $(FLAT_ESTIMATE_FROM),$(FLAT_DIR)/estimated,$(FLAT_DIR))
FLAT_ESTIMATE := $(FLAT_OUT)/$(FLAT_LEVEL).spef
FLAT_INPUTS   := LEVEL=$(FLAT_LEVEL) BUILD_ROOT=$(FLAT_BUILD) $(if $(FLAT_ESTIMATE_FROM),\
    NETLIST=$(FLAT_OUT)/$(FLAT_LEVEL).v SPEF=$(FLAT_ESTIMATE) PARASITICS=estimated)
FLAT_OWN_REPORT ?= $(if $(FLAT_ESTIMATE_FROM),$(dir $(FLAT_ESTIMATE_FROM))timing.rpt,$(FLAT_BUILD)/$(FLAT_LEVEL)/final/timing.rpt)
FLAT_RUNS     := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),flat-$(corner)-$(mode)))

.PHONY: flat-timing flat-timing-selftest clock-report $(FLAT_RUNS)

ifneq ($(FLAT_ESTIMATE_FROM),)
$(FLAT_ESTIMATE): $(FLAT_ESTIMATE_FROM) scripts/flat_timing.tcl
	mkdir -p $(@D)
	ESTIMATE_FROM=$< LEVEL=$(FLAT_LEVEL) BUILD=$(FLAT_BUILD)/$(FLAT_LEVEL) ENC_VIEWS=$(FLAT_BUILD)/mipg_enc/abstract \
	    NETLIST=$(@D)/$(FLAT_LEVEL).v SPEF=$@ $(FLAT_PNR) scripts/flat_timing.tcl > $(@D)/estimate.log 2>&1 \
	    || (tail -n 5 $(@D)/estimate.log; exit 1)
endif

# $(call flat_run,CORNER,MODE)
define flat_run
flat-$(1)-$(2): $(if $(FLAT_ESTIMATE_FROM),$(FLAT_ESTIMATE))
	@$$(call own_report,$(FLAT_OUT)/$(FLAT_LEVEL)_$(1)_$(2).log,CORNER=$(1) MODE=$(2) $(FLAT_INPUTS) \
	    REPORT=$(FLAT_OUT)/$(FLAT_LEVEL)_$(1)_$(2).rpt $(call FLAT_TIME,$(FLAT_OUT)/$(FLAT_LEVEL)_$(1)_$(2).time) \
	    $(FLAT_PNR) scripts/flat_timing.tcl)
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_run,$(corner),$(mode)))))

# Runs go FLAT_JOBS at a time, each with four threads. The comparison with
# the own runs follows; only the runs decide the verdict.
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) --output-sync=target $(FLAT_RUNS); status=$$?; \
	python3 scripts/flat_compare.py --flat $(FLAT_OUT) --level $(FLAT_LEVEL) --own $(FLAT_OWN_REPORT) \
	    $(if $(filter mipg,$(FLAT_LEVEL)),--partition-own $(FLAT_BUILD)/mipg_enc/final/timing.rpt); \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	    echo "time $(FLAT_LEVEL) $$corner $$mode: $$(tail -n 1 $(FLAT_OUT)/$(FLAT_LEVEL)_$${corner}_$${mode}.time 2>/dev/null)"; \
	done; done; \
	if [ $$status -eq 0 ]; then echo PASS; else echo FAIL; exit 1; fi

# Bad inputs at SS in the functional mode, on the top once it is routed and
# on the partition alone until then. A control run on the good inputs comes
# first, and each bad input must fail with a fault that the control run
# does not show.
FLAT_SELFTEST_LEVEL ?= $(if $(wildcard $(FLAT_BUILD)/mipg/final/mipg.spef),mipg,mipg_enc)
FLAT_FAULTS  := $(FLAT_DIR)/faults
FLAT_SELFTEST_RUN = CORNER=ss MODE=func LEVEL=$(FLAT_SELFTEST_LEVEL) BUILD_ROOT=$(FLAT_BUILD) \
    $(FLAT_PNR) scripts/flat_timing.tcl
FLAT_SELFTEST_SPEF = $(if $(filter mipg,$(FLAT_SELFTEST_LEVEL)),PARTITION_SPEF,SPEF)
FLAT_SELFTEST_SDC := constraints/$(FLAT_SELFTEST_LEVEL)_func.sdc
FLAT_SELFTEST_NETLIST := $(FLAT_BUILD)/$(FLAT_SELFTEST_LEVEL)/final/$(FLAT_SELFTEST_LEVEL).v

# The bad inputs are written afresh on every run, so that they never lag
# behind the layout they are taken from. First, the partition's parasitics
# without the first net that has a load.
$(FLAT_FAULTS)/missing_net.spef: $(FLAT_BUILD)/mipg_enc/final/mipg_enc.spef FORCE
	mkdir -p $(@D)
	awk '/^\*D_NET/ { block = $$0 "\n"; inside = 1; loaded = 0; next } \
	    inside { block = block $$0 "\n"; if ($$1 == "*I" && $$3 == "I") loaded = 1; \
	        if ($$1 == "*END") { inside = 0; if (loaded && !dropped) dropped = 1; else printf "%s", block } next } \
	    { print }' $< > $@

$(FLAT_FAULTS)/unknown_cell.v: $(FLAT_SELFTEST_NETLIST) FORCE
	mkdir -p $(@D)
	sed '0,/ BUFx2_ASAP7_75t_L /s// BUFx2_ASAP7_75t_X /' $< > $@

$(FLAT_FAULTS)/short_period.sdc: $(FLAT_SELFTEST_SDC) FORCE
	mkdir -p $(@D)
	sed 's/-name clk -period 680 /-name clk -period 400 /' $< > $@

$(FLAT_FAULTS)/no_output_delay.sdc: $(FLAT_SELFTEST_SDC) FORCE
	mkdir -p $(@D)
	sed '/set_output_delay/d' $< > $@

flat-timing-selftest: $(FLAT_FAULTS)/missing_net.spef $(FLAT_FAULTS)/unknown_cell.v \
        $(FLAT_FAULTS)/short_period.sdc $(FLAT_FAULTS)/no_output_delay.sdc
	@REPORT=$(FLAT_FAULTS)/control.rpt $(FLAT_SELFTEST_RUN) > $(FLAT_FAULTS)/control.log 2>&1; \
	grep '^FAULT' $(FLAT_FAULTS)/control.log > $(FLAT_FAULTS)/control.faults; \
	echo "selftest: control run on $(FLAT_SELFTEST_LEVEL) ended $$(tail -n 1 $(FLAT_FAULTS)/control.log)" \
	    "with $$(wc -l < $(FLAT_FAULTS)/control.faults) faults"; \
	status=0; \
	for case in \
	    'parasitics;no parasitics|only some of their pins;$(FLAT_SELFTEST_SPEF)=$(FLAT_FAULTS)/missing_net.spef' \
	    'period;FAULT setup_wns_ps;SDC=$(FLAT_FAULTS)/short_period.sdc' \
	    'outputs;endpoints are unconstrained;SDC=$(FLAT_FAULTS)/no_output_delay.sdc' \
	    'netlist;link to no library cell;NETLIST=$(FLAT_FAULTS)/unknown_cell.v' \
	    'missing;cannot read;SPEF=$(FLAT_FAULTS)/absent.spef'; do \
	  name=$${case%%;*}; rest=$${case#*;}; expected=$${rest%%;*}; settings=$${rest#*;}; \
	  env $$settings REPORT=$(FLAT_FAULTS)/$$name.rpt $(FLAT_SELFTEST_RUN) > $(FLAT_FAULTS)/$$name.log 2>&1; rc=$$?; \
	  found=$$(grep '^FAULT' $(FLAT_FAULTS)/$$name.log | grep -E "$$expected" \
	      | grep -v -x -F -f $(FLAT_FAULTS)/control.faults | head -n 1); \
	  if [ $$rc -ne 0 ] && [ "$$(tail -n 1 $(FLAT_FAULTS)/$$name.log)" != PASS ] && [ -n "$$found" ]; then \
	    echo "selftest: $$name ($$settings) failed as it must: $$found"; \
	  else \
	    echo "selftest: $$name ($$settings) did not fail with '$$expected'"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo PASS; else echo FAIL; exit 1; fi

# Clock reports on the final database and SPEF of each level. Another
# stage has no SPEF, so its parasitics are estimated and its runs fail.
CLOCK_LEVELS     ?= mipg_enc mipg
CLOCK_CORNERS    ?= ss ff
CLOCK_STAGE      ?= final
CLOCK_PARASITICS := $(if $(filter final,$(CLOCK_STAGE)),extracted,estimated)
CLOCK_OUT        := $(if $(filter final,$(CLOCK_STAGE)),$(FLAT_DIR),$(FLAT_DIR)/estimated)
CLOCK_RUNS       := $(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(CLOCK_CORNERS),clock-$(level)-$(corner)))

.PHONY: $(CLOCK_RUNS)

# $(call clock_run,LEVEL,CORNER)
define clock_run
clock-$(1)-$(2):
	@$$(call own_report,$(CLOCK_OUT)/clock_$(1)_$(2).log,LEVEL=$(1) CORNER=$(2) STAGE=$(CLOCK_STAGE) \
	    BUILD_ROOT=$(FLAT_BUILD) ENC_VIEWS=$(FLAT_BUILD)/mipg_enc/abstract PARASITICS=$(CLOCK_PARASITICS) \
	    REPORT=$(CLOCK_OUT)/clock_$(1)_$(2).rpt $(call FLAT_TIME,$(CLOCK_OUT)/clock_$(1)_$(2).time) \
	    $(FLAT_PNR) scripts/clock_report.tcl)
endef
$(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_run,$(level),$(corner)))))

clock-report:
	@mkdir -p $(CLOCK_OUT)
	@$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) --output-sync=target $(CLOCK_RUNS); status=$$?; \
	for level in $(CLOCK_LEVELS); do for corner in $(CLOCK_CORNERS); do \
	    echo "time clock $$level $$corner: $$(tail -n 1 $(CLOCK_OUT)/clock_$${level}_$${corner}.time 2>/dev/null)"; \
	done; done; \
	if [ $$status -eq 0 ]; then echo PASS; else echo FAIL; exit 1; fi

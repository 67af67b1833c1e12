# Scan shift through every chain of the routed netlists, in Poppy. Each
# level prints one FIGURE line per chain and ends with PASS or FAIL.
#
#   make scan-shift            the encoder, then the top
#   make scan-shift-selftest   broken chains, which must fail

SCAN_DIR   ?= build/own/scan
SCAN_CACHE ?= build/own/scan/poppy
SCAN_ENC   ?= build/mipg_enc/final/mipg_enc.v
SCAN_TOP   ?= build/mipg/final/mipg.v
SCAN_MARGIN ?= 64
SCAN_KIT   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS := $(addprefix --model ,$(sort $(wildcard tb/models/*.v)))
SCAN_RESETS_mipg_enc := --reset rst=1
SCAN_RESETS_mipg := --reset rst_n=0 --reset hresetn=0

# $(call scan_run,LEVEL,DIR,NETLIST,PARTITION): trace, then shift
scan_run = $(OWN_PIN) python3 scripts/scan_chains.py --netlist $(3) $(if $(4),--partition $(4)) \
    --sdc constraints/$(1)_shift.sdc $(SCAN_RESETS_$(1)) --kit $(SCAN_KIT) $(SCAN_MODELS) \
    --margin $(SCAN_MARGIN) --out $(2) && \
    /usr/bin/time -f 'elapsed %e s peak %M kB' -o $(2)/sim.time \
    $(OWN_PIN) poppy sim -f $(2)/files.f --top scan_tb --timescale 1ns/1ps -nospecify \
    --threads 4 --build-threads 4 --cache $(SCAN_CACHE) --seed 1

.PHONY: scan-shift scan-shift-enc scan-shift-top scan-shift-selftest

scan-shift-enc:
	@rm -f $(SCAN_DIR)/mipg_enc/sim.time
	@$(call own_report,$(SCAN_DIR)/mipg_enc.log,$(call scan_run,mipg_enc,$(SCAN_DIR)/mipg_enc,$(SCAN_ENC)))
	@echo "mipg_enc simulation: $$(cat $(SCAN_DIR)/mipg_enc/sim.time)"

scan-shift-top:
	@rm -f $(SCAN_DIR)/mipg/sim.time
	@$(call own_report,$(SCAN_DIR)/mipg.log,$(call scan_run,mipg,$(SCAN_DIR)/mipg,$(SCAN_TOP),$(SCAN_ENC)))
	@echo "mipg simulation: $$(cat $(SCAN_DIR)/mipg/sim.time)"

scan-shift:
	@$(MAKE) --no-print-directory scan-shift-enc
	@$(MAKE) --no-print-directory scan-shift-top

# Broken chains in copies of the netlists. A scan input tied low leaves a
# chain that the trace cannot follow. A scan enable tied low leaves the
# chain whole on paper, and only the shift shows the flop taking its data
# input.
SCAN_FAULTS := $(SCAN_DIR)/faults
SCAN_TIE_SE := awk -v tie="1'b0" '/^ SDFH/ { flop = 1 } flop && !done && sub(/\.SE\([^)]*\)/, ".SE(" tie ")") { done = 1 } { print }'

$(SCAN_FAULTS)/si_tied.v: $(SCAN_ENC)
	mkdir -p $(@D)
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $< > $@

$(SCAN_FAULTS)/se_tied.v: $(SCAN_ENC)
	mkdir -p $(@D)
	$(SCAN_TIE_SE) $< > $@

$(SCAN_FAULTS)/top_se_tied.v: $(SCAN_TOP)
	mkdir -p $(@D)
	$(SCAN_TIE_SE) $< > $@

# Each run: fault, target, netlist variable and the line it must fail with
SCAN_FAULT_RUNS := si_tied:scan-shift-enc:SCAN_ENC:trace \
    se_tied:scan-shift-enc:SCAN_ENC:shift top_se_tied:scan-shift-top:SCAN_TOP:shift
SCAN_EXPECT_trace := the trace stops
SCAN_EXPECT_shift := ERROR chain [0-9]+: [0-9]+ unknown and [0-9]+ wrong

scan-shift-selftest: $(SCAN_FAULTS)/si_tied.v $(SCAN_FAULTS)/se_tied.v $(SCAN_FAULTS)/top_se_tied.v
	@for run in $(SCAN_FAULT_RUNS); do \
	  set -- $$(echo $$run | tr : ' '); \
	  if [ $$4 = trace ]; then expect='$(SCAN_EXPECT_trace)'; else expect='$(SCAN_EXPECT_shift)'; fi; \
	  if $(MAKE) --no-print-directory $$2 $$3=$(SCAN_FAULTS)/$$1.v SCAN_DIR=$(SCAN_FAULTS)/$$1 \
	      > $(SCAN_FAULTS)/$$1.out 2>&1; then \
	    echo "selftest: $$1 passed on a broken chain"; exit 1; \
	  elif ! grep -q -E "$$expect" $(SCAN_FAULTS)/$$1.out; then \
	    echo "selftest: $$1 failed, but not on the broken chain: $$(grep -m 1 '^ERROR' $(SCAN_FAULTS)/$$1.out)"; exit 1; \
	  else \
	    echo "selftest: $$1 failed as it must: $$(grep -m 1 -E "$$expect" $(SCAN_FAULTS)/$$1.out)"; \
	  fi; \
	done
	@echo PASS

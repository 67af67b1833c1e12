# Testbench builds and runs, in poppy and in Verilator

SIM_DIR     ?= build/tb
SIM_THREADS ?= 4
SIM_RTL     ?= $(sort $(wildcard rtl/*.v))
SIM_MODELS  ?= $(sort $(wildcard tb/models/*.v))
SIM_BENCH   ?= tb/mipg_tb_mem.sv tb/mipg_tb_ahb.sv tb/mipg_tb_pt.sv tb/mipg_tb.sv
SIM_FILES    = $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)

# Runs and their plusargs
SIM_RUNS = workload quarter idle detail faults sizes1 sizes2 core_reset fabric_reset ahb stalls backlog
ARGS_workload     = +test=workload
ARGS_quarter      = +test=quarter
ARGS_idle         = +test=idle
ARGS_detail       = +test=detail
ARGS_faults       = +test=faults +seed=3
ARGS_sizes1       = +test=sizes +seed=1
ARGS_sizes2       = +test=sizes +seed=2
ARGS_core_reset   = +test=core_reset +seed=4
ARGS_fabric_reset = +test=fabric_reset +seed=5
ARGS_ahb          = +test=ahb +seed=6
ARGS_stalls       = +test=stalls +seed=7
ARGS_backlog      = +test=backlog +seed=8
# Parts of the detail, faults and stalls runs, alone for diagnosis
ARGS_raw_detail   = +test=raw_detail +seed=9
ARGS_done_reset   = +test=done_reset +seed=10
ARGS_done_timing  = +test=done_timing +seed=11
ARGS_lone_sectors = +test=lone_sectors +seed=12
SIM_PERIOD        = +period_ns=0.68

.PHONY: sim vsim vsim-build reset-seeds reset-seeds-quick

# poppy compiles and runs in one step, in four states
$(SIM_DIR)/files.f: $(SIM_FILES) | $(SIM_DIR)
	printf '%s\n' $(SIM_FILES) > $@

$(SIM_DIR):
	mkdir -p $@

sim-%: $(SIM_DIR)/files.f
	poppy sim -f $(SIM_DIR)/files.f --top mipg_tb --timescale 1ns/1ps --threads $(SIM_THREADS) \
	  --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy --seed 1 \
	  $(ARGS_$*) $(SIM_PERIOD) > $(SIM_DIR)/sim.$*.log 2>&1; \
	  grep -E '^(ERROR|FIGURE)' $(SIM_DIR)/sim.$*.log | grep -v _interval_ | head -n 20; \
	  grep '^BENCH' $(SIM_DIR)/sim.$*.log; grep -q '^BENCH PASS' $(SIM_DIR)/sim.$*.log

sim: $(addprefix sim-,$(SIM_RUNS))

# Verilator, the build that sign-off uses
VSIM_BIN = $(SIM_DIR)/verilator/mipg_tb

$(VSIM_BIN): $(SIM_FILES) | $(SIM_DIR)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module mipg_tb -Mdir $(SIM_DIR)/verilator -o mipg_tb $(SIM_FILES) \
	  > $(SIM_DIR)/verilator.build.log 2>&1 || (tail -n 30 $(SIM_DIR)/verilator.build.log; exit 1)

vsim-build: $(VSIM_BIN)

vsim-%: $(VSIM_BIN)
	/usr/bin/time -f '$* %e s' -o $(SIM_DIR)/vsim.$*.time $(VSIM_BIN) $(ARGS_$*) $(SIM_PERIOD) > $(SIM_DIR)/vsim.$*.log 2>&1; \
	  grep -E '^(ERROR|FIGURE)' $(SIM_DIR)/vsim.$*.log | grep -v _interval_ | head -n 20; \
	  grep '^BENCH' $(SIM_DIR)/vsim.$*.log; cat $(SIM_DIR)/vsim.$*.time; grep -q '^BENCH PASS' $(SIM_DIR)/vsim.$*.log

vsim: $(addprefix vsim-,$(SIM_RUNS))

# Reset runs over many seeds in Verilator, one line a seed. The binary exits
# with 0 on BENCH FAIL too, so a seed passes only with exit 0 and BENCH PASS.
RESET_RUNS        = core_reset fabric_reset
RESET_SEEDS      ?= $(shell seq 1 100)
RESET_SEEDS_QUICK = 152 279 308
SEED_DIR          = $(SIM_DIR)/seeds
SEED_TIMEOUT     ?= 300

define seed_sweep
	@mkdir -p $(SEED_DIR); passed=0; failed=0; \
	for run in $(RESET_RUNS); do \
	  for seed in $(1); do \
	    log=$(SEED_DIR)/$$run.$$seed.log; \
	    timeout $(SEED_TIMEOUT) $(VSIM_BIN) +test=$$run +seed=$$seed $(SIM_PERIOD) > $$log 2>&1; code=$$?; \
	    if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	      passed=$$((passed + 1)); echo "$$run seed $$seed PASS"; \
	    else \
	      failed=$$((failed + 1)); \
	      echo "$$run seed $$seed FAIL (exit $$code) $$(grep -m 1 -E '^(ERROR|BENCH)' $$log)"; \
	    fi; \
	  done; \
	done; \
	echo "seeds: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

reset-seeds: $(VSIM_BIN)
	$(call seed_sweep,$(RESET_SEEDS))

reset-seeds-quick: $(VSIM_BIN)
	$(call seed_sweep,$(RESET_SEEDS_QUICK))

# Unit benches in the simulator. A bench prints BENCH PASS or BENCH FAIL,
# and the simulator exits with 0 either way, so the line is what counts.
UNIT_DIR     ?= build/unit
UNIT_BENCHES  = mipg_back mipg_ctl mipg_dec mipg_enc mipg_enc_gate mipg_lane mipg_omd mipg_rq
UNIT_FILE_mipg_enc_gate = mipg_enc
UNIT_ARGS_mipg_enc_gate = +top_gate

$(UNIT_DIR):
	mkdir -p $@

unit-%: | $(UNIT_DIR)
	file=$(or $(UNIT_FILE_$*),$*); \
	  poppy sim -F tests/unit/$$file.f --top $${file}_tb --timescale 1ns/1ps --threads 1 --build-threads 1 \
	  --cache $(UNIT_DIR)/poppy_$* --seed 1 $(UNIT_ARGS_$*) > $(UNIT_DIR)/$*.log 2>&1; \
	  grep '^BENCH' $(UNIT_DIR)/$*.log; grep -q '^BENCH PASS' $(UNIT_DIR)/$*.log

unit: $(addprefix unit-,$(UNIT_BENCHES))

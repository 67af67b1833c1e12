# Equivalence of each level's netlists with its RTL

EQ := eqcheck
EQ_REF := gatesyn ref
EQ_PNR := laypnr -exit
EQ_CPUS ?= 8-11
EQ_PIN := taskset -c $(EQ_CPUS)
EQ_THREADS := 4
EQ_RSS_GB := 8

# eqcheck refuses a path through a symbolic link, and build/ may be one, so
# the proofs run in its real folder.
EQ_DIR ?= $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/eq

# Layout stage whose netlist is proved, the last one by default
EQ_STAGE_mipg_enc ?= final
EQ_STAGE_mipg ?= final

# Libraries, sources and options as synthesis reads them
EQ_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_CELL_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(EQ_NLDM)/asap7sc7p5t_, \
    AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
    $(EQ_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
EQ_MACROS_mipg_enc = $(EQ_NLDM)/fakeram7_64x256.lib
EQ_MACROS_mipg = $(EQ_NLDM)/fakeram7_64x256.lib $(EQ_NLDM)/fakeram7_256x32.lib

# The top takes the partition's pins from its SS view. The stages of
# synthesis instantiate it, so a box file alone leaves them unread.
EQ_VIEWS_mipg_enc :=
EQ_VIEWS_mipg := $(BUILD)/mipg_enc/views/mipg_enc_ss.lib

EQ_RTL_mipg_enc := $(sort $(wildcard rtl/mipg_enc*.v)) rtl/mipg_sram_64x256.v rtl/mipg_icg.v rtl/mipg_sync.v
EQ_RTL_mipg := $(filter-out rtl/mipg_enc_%,$(sort $(wildcard rtl/*.v)))
EQ_OPTIONS_mipg_enc :=
EQ_OPTIONS_mipg = --blackbox mipg_enc $(if $(LANES),-G LANES=$(LANES))

# The top has two clocks, so the control rule is off and the crossings
# between clk and hclk are left to sign-off.
EQ_CLOCKS_mipg_enc := clk
EQ_CLOCKS_mipg := clk hclk
EQ_JOB_mipg_enc :=
EQ_JOB_mipg := "control_rule: off"

# Reads past the end of the decoder's ring and the tile's level tables are
# x in the RTL, and synthesis picks a value for them, so the top lets an x
# of the reference take any value.
EQ_X_mipg_enc := free
EQ_X_mipg := dont_care

EQ_WALL_mipg_enc ?= 1200
EQ_WALL_mipg ?= 3000

# The RTL against the synthesized netlist, with the stages of synthesis as
# hints
EQ_SYNTH_JOB = "mode: replace" "golden_x: $(EQ_X_$(1))" $(EQ_JOB_$(1)) "hints: ['in/hints']"

# The synthesized netlist against the layout's, register by register, in
# functional mode. The chains make the flops' outputs read by the next
# flop's scan input, which the control rule counts as a new reader, so it
# is off. The clock tree step copies the clock gate in front of each SRAM.
EQ_LAYOUT_JOB = "registers: paired" "golden_x: free" "control_rule: off" "cloned_gates: allow" \
    "constants: {scan_en: 0}"

eq_comma := ,
eq_empty :=
eq_space := $(eq_empty) $(eq_empty)
eq_list = [$(subst $(eq_space),$(eq_comma) ,$(foreach item,$(1),'$(item)'))]

# $(call eq_reference,LEVEL,FOLDER)
define eq_reference
$(EQ_PIN) $(EQ_REF) --top $(1) $(EQ_OPTIONS_$(1)) \
    $(foreach lib,$(EQ_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(EQ_MACROS_$(1)),--lib $(lib)) \
    -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(EQ_RTL_$(1)) > $(2)/ref.log 2>&1 || \
    { tail -n 5 $(2)/ref.log; exit 1; }
endef

# $(call eq_job,LEVEL,FOLDER,EXTRA LINES)
define eq_job
printf '%s\n' \
    "input_paths:" \
    "  - 'in/ref.v'" \
    "  - 'in/net.v'" \
    "verilog_design1_top: '$(1)'" \
    "verilog_design2_top: '$(1)'" \
    "liberty_files: $(call eq_list,$(EQ_CELL_LIBS) $(EQ_MACROS_$(1)) $(addprefix in/,$(notdir $(EQ_VIEWS_$(1)))))" \
    "coarse_cells: true" \
    "clock_gates: as_enables" \
    "clock: $(call eq_list,$(EQ_CLOCKS_$(1)))" \
    $(3) \
    "threads: $(EQ_THREADS)" \
    "budget_wall_s: $(EQ_WALL_$(1))" \
    "budget_rss_gb: $(EQ_RSS_GB)" \
    "report_json: report.json" \
    "log_file: eq.log" > $(2)/job.yaml
endef

# $(call eq_prove,FOLDER,NAME,EXIT): passes only if eqcheck ends with EXIT,
# 0 for a proof. No answer (2), a time-out or a crash fails.
define eq_prove
cd $(1) && /usr/bin/time -f '%e s %M kB' -o time.txt $(EQ_PIN) $(EQ) --config job.yaml > run.log 2>&1; \
rc=$$?; cd $(CURDIR); \
python3 tools/eq/summary.py $(1)/report.json | tee $(1)/summary.txt; \
echo "$(2): eqcheck exit $$rc, $$(tail -n 1 $(1)/time.txt)"; \
test $$rc -eq $(3)
endef

# $(call eq_synth,LEVEL,NAME,NETLIST FILTER,EXIT)
define eq_synth
	rm -rf $(EQ_DIR)/$(2) && mkdir -p $(EQ_DIR)/$(2)/in
	test -f $(BUILD)/$(1)/synth/hints/hints.lec
	$(call eq_reference,$(1),$(EQ_DIR)/$(2))
	$(3) < $(BUILD)/$(1)/synth/$(1).v > $(EQ_DIR)/$(2)/in/net.v
	cp -r $(BUILD)/$(1)/synth/hints $(EQ_VIEWS_$(1)) $(EQ_DIR)/$(2)/in/
	$(call eq_job,$(1),$(EQ_DIR)/$(2),$(call EQ_SYNTH_JOB,$(1)))
	@$(call eq_prove,$(EQ_DIR)/$(2),$(2),$(4))
endef

# The layout's netlist is proved equal to the synthesized one, which the
# synthesis proof ties to the RTL. Both lose the scan outputs, which the
# chains drive.
# $(call eq_layout,LEVEL,NAME)
define eq_layout
	rm -rf $(EQ_DIR)/$(2) && mkdir -p $(EQ_DIR)/$(2)/in
	$(EQ_PIN) $(EQ_REF) --top $(1) $(foreach lib,$(EQ_CELL_LIBS) $(EQ_MACROS_$(1)) $(EQ_VIEWS_$(1)),--lib $(lib)) \
	    --remove-port scan_out -o $(EQ_DIR)/$(2)/in/ref.v --findings $(EQ_DIR)/$(2)/in/ref.findings \
	    $(BUILD)/$(1)/synth/$(1).v > $(EQ_DIR)/$(2)/ref.log 2>&1
	EQ_ODB=$(BUILD)/$(1)/$(EQ_STAGE_$(1))/$(1).odb EQ_LAYOUT=$(EQ_DIR)/$(2)/layout.v \
	    EQ_NET=$(EQ_DIR)/$(2)/in/net.v $(EQ_PIN) $(EQ_PNR) tools/eq/netlist.tcl > $(EQ_DIR)/$(2)/netlist.log 2>&1
	$(if $(EQ_VIEWS_$(1)),cp $(EQ_VIEWS_$(1)) $(EQ_DIR)/$(2)/in/)
	$(call eq_job,$(1),$(EQ_DIR)/$(2),$(EQ_LAYOUT_JOB))
	@$(call eq_prove,$(EQ_DIR)/$(2),$(2) on $(EQ_STAGE_$(1)),0)
endef

.PHONY: eq eq-enc eq-top eq-enc-synth eq-enc-layout eq-top-synth eq-top-layout eq-fault
.NOTPARALLEL: eq eq-enc eq-top

eq: eq-enc eq-top
eq-enc: eq-enc-synth eq-enc-layout
eq-top: eq-top-synth eq-top-layout
eq-enc-layout: | eq-enc-synth
eq-top-layout: | eq-top-synth

eq-enc-synth: $(BUILD)/mipg_enc/synth.done
	$(call eq_synth,mipg_enc,mipg_enc-synth,cat,0)

eq-enc-layout: $(BUILD)/mipg_enc/$(EQ_STAGE_mipg_enc).done
	$(call eq_layout,mipg_enc,mipg_enc-layout)

eq-top-synth: $(BUILD)/mipg/synth.done
	$(call eq_synth,mipg,mipg-synth,cat,0)

eq-top-layout: $(BUILD)/mipg/$(EQ_STAGE_mipg).done
	$(call eq_layout,mipg,mipg-layout)

# Fault injection: the partition's netlist with its first AND2x2 made an
# OR2x2 must be found different (exit 1).
eq-fault: $(BUILD)/mipg_enc/synth.done
	$(call eq_synth,mipg_enc,mipg_enc-fault,sed '0$(eq_comma)/^  AND2x2_ASAP7_75t_L /s//  OR2x2_ASAP7_75t_L /',1)

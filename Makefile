# Estragon-MIPG: synthesis, layout and sign-off of the encoder partition
# (mipg_enc) and the top (mipg). The tools that run each step are named in
# tools/README.rst.

BUILD := build
.DEFAULT_GOAL := place

include tools/*.mk

.PHONY: synth place images route-images early
.PHONY: enc-synth enc-floorplan enc-scan enc-pdn enc-place enc-views enc-cts enc-grt enc-drt enc-eco enc-final enc-gds enc-abstract
.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-cts top-grt top-drt top-eco top-final top-gds
.PHONY: route handoff ci-flow ci-early

# Encoder partition, hardened first
enc-synth: $(BUILD)/mipg_enc/synth.done
enc-floorplan: $(BUILD)/mipg_enc/floorplan.done
enc-scan: $(BUILD)/mipg_enc/scan.done
enc-pdn: $(BUILD)/mipg_enc/pdn.done
enc-place: $(BUILD)/mipg_enc/place.done
enc-views: $(BUILD)/mipg_enc/views.done
enc-cts: $(BUILD)/mipg_enc/cts.done
enc-grt: $(BUILD)/mipg_enc/grt.done
enc-drt: $(BUILD)/mipg_enc/drt.done
enc-eco: $(BUILD)/mipg_enc/eco.done
enc-final: $(BUILD)/mipg_enc/final.done
enc-gds: $(BUILD)/mipg_enc/gds.done
enc-abstract: $(BUILD)/mipg_enc/abstract.done

# Top, with the partition placed twice
top-synth: $(BUILD)/mipg/synth.done
top-floorplan: $(BUILD)/mipg/floorplan.done
top-scan: $(BUILD)/mipg/scan.done
top-pdn: $(BUILD)/mipg/pdn.done
top-place: $(BUILD)/mipg/place.done
top-cts: $(BUILD)/mipg/cts.done
top-grt: $(BUILD)/mipg/grt.done
top-drt: $(BUILD)/mipg/drt.done
top-eco: $(BUILD)/mipg/eco.done
top-final: $(BUILD)/mipg/final.done
top-gds: $(BUILD)/mipg/gds.done

synth: enc-synth top-synth
place: enc-place top-place
route: enc-drt top-drt
handoff: $(BUILD)/mipg/handoff.done
images: $(BUILD)/mipg_enc/image.done $(BUILD)/mipg/image.done
route-images: $(BUILD)/mipg_enc/image_final.done $(BUILD)/mipg/image_final.done

# Constraints and taps of each placed level, before routing
early: place
	signoff run signoff/mipg_enc.toml --early $(BUILD)/mipg_enc/place/mipg_enc.def
	signoff run signoff/mipg.toml --early $(BUILD)/mipg/place/mipg.def

# Continuous integration: the flow at full size through detailed routing
# at both levels, with its checks, and the early sign-off of each placed
# level
ci-flow: ci-check-mipg_enc ci-check-mipg

ci-early: place
	signoff run signoff/mipg_enc.toml --early $(BUILD)/mipg_enc/place/mipg_enc.def --out $(BUILD)/signoff/early_mipg_enc
	signoff run signoff/mipg.toml --early $(BUILD)/mipg/place/mipg.def --out $(BUILD)/signoff/early_mipg

# Continuous integration, on every landing
.PHONY: ci ci-model ci-function ci-own ci-eq ci-goals

ci: ci-model ci-function ci-flow ci-early ci-own ci-eq ci-goals

ci-model:
	python3 model/check_model.py
	python3 model/mipg_model.py tests/cases/*/

ci-function:
	signoff run signoff/mipg.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_function_mipg
	signoff run signoff/mipg_enc.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_function_mipg_enc
	$(MAKE) -f tools/sim.mk -j 4 unit UNIT_DIR=$(BUILD)/unit
	$(MAKE) -f tools/sim.mk reset-seeds-quick SIM_DIR=$(BUILD)/tb

# A miss listed in signoff/pending may land
ci-own: OWN_PENDING := allow
ci-own: xcheck floorplan-check gating vt-mix

ci-eq: eq-enc eq-top

# The goals of each level on its final layout: the outline is a figure of
# the placement check, and the top's tile interval one of its bench
ci-goals: $(BUILD)/mipg_enc/final.done $(BUILD)/mipg/final.done
	signoff run signoff/mipg_enc.toml --only placement,goals -j 4 --out $(BUILD)/signoff/ci_goals_mipg_enc
	signoff run signoff/mipg.toml --only bench,placement,goals -j 4 --out $(BUILD)/signoff/ci_goals_mipg

# Read-back of the top's hand-off views, each in a fresh session of an open
# tool (Project checks, "Hand-off views"). HANDOFF_JOBS sessions of the
# timer run side by side, one thread each.
HANDOFF_DIR    ?= $(BUILD)/mipg/handoff
HANDOFF_WORK   ?= $(OWN_DIR)/handoff
HANDOFF_JOBS   ?= 3
HANDOFF_FAULTS := $(HANDOFF_WORK)/faults
HANDOFF_CHECK   = $(OWN_PYTHON) scripts/handoff_check.py --handoff $(HANDOFF_DIR) \
    --partition-views $(BUILD)/mipg_enc/abstract --jobs $(HANDOFF_JOBS) --netlist-timer $(HANDOFF_TIMER)

.PHONY: handoff-check handoff-check-selftest
handoff-check:
	@$(call own_report,$(HANDOFF_WORK)/check.log,$(HANDOFF_CHECK) --work $(HANDOFF_WORK))

# Damaged copies of single views, written afresh on every run
$(HANDOFF_FAULTS)/renamed_pin.lef: $(HANDOFF_DIR)/mipg.lef FORCE
	mkdir -p $(@D)
	sed -e 's/^  PIN pt_in_data\[5\]$$/  PIN pt_in_data_5/' -e 's/^  END pt_in_data\[5\]$$/  END pt_in_data_5/' $< > $@

# The delay tables of the arcs to pt_out_data[0], 10% longer
$(HANDOFF_FAULTS)/scaled_arc.lib: $(HANDOFF_DIR)/mipg_ss.lib FORCE
	mkdir -p $(@D)
	awk '/^ *pin\(/ { inside = index($$0, "\"pt_out_data[0]\"") > 0 } \
	    inside && /cell_(rise|fall)\(/ { table = 1; print; next } \
	    table && /}/ { table = 0 } \
	    table { line = $$0; out = ""; \
	        while (match(line, /-?[0-9]+(\.[0-9]+)?/)) { \
	            out = out substr(line, 1, RSTART - 1) sprintf("%.2f", 1.1 * substr(line, RSTART, RLENGTH)); \
	            line = substr(line, RSTART + RLENGTH) } \
	        $$0 = out line } \
	    { print }' $< > $@

$(HANDOFF_FAULTS)/truncated_func.sdc: $(HANDOFF_DIR)/mipg_func.sdc FORCE
	mkdir -p $(@D)
	head -c $$(( $$(wc -c < $<) / 2 )) $< > $@

# Each bad input must fail with its own fault
handoff-check-selftest: $(HANDOFF_FAULTS)/renamed_pin.lef $(HANDOFF_FAULTS)/scaled_arc.lib \
        $(HANDOFF_FAULTS)/truncated_func.sdc
	@status=0; \
	for case in \
	    'renamed_pin;lef: .*missing pt_in_data\[5\];lef;mipg.lef=$(HANDOFF_FAULTS)/renamed_pin.lef' \
	    'scaled_arc;timing func pt_out_data\[0\];timing;mipg_ss.lib=$(HANDOFF_FAULTS)/scaled_arc.lib' \
	    'truncated_sdc;sdc func: reads;sdc;mipg_func.sdc=$(HANDOFF_FAULTS)/truncated_func.sdc' \
	    'scripted_sdc;sdc func: .*numbers only;sdc;mipg_func.sdc=constraints/mipg_func.sdc' \
	    'missing_spef;files: ;files;mipg_ff.spef=$(HANDOFF_FAULTS)/absent.spef'; do \
	  name=$${case%%;*}; rest=$${case#*;}; expected=$${rest%%;*}; rest=$${rest#*;}; only=$${rest%%;*}; view=$${rest#*;}; \
	  $(HANDOFF_CHECK) --work $(HANDOFF_FAULTS)/$$name --only $$only --view $$view > $(HANDOFF_FAULTS)/$$name.log 2>&1; rc=$$?; \
	  found=$$(grep '^FAULT' $(HANDOFF_FAULTS)/$$name.log | grep -E "$$expected" | head -n 1); \
	  if [ $$rc -ne 0 ] && [ "$$(tail -n 1 $(HANDOFF_FAULTS)/$$name.log)" = FAIL ] && [ -n "$$found" ]; then \
	    echo "selftest: $$name failed as it must: $$found"; \
	  else \
	    echo "selftest: $$name did not fail with '$$expected'"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo PASS; else echo FAIL; exit 1; fi

# Sign-off, outside CI: every level rebuilt to GDS with the hand-off views,
# the sign-off command on each level, then the project's own checks. Every
# part runs even when one before it fails, and the target fails if any did.
# The thread count is fixed, since runs repeat exactly only at one count.
SIGNOFF_JOBS ?= 8
# SIGNOFF_FLAGS=--record renews runs/signoff.csv. A release compares the
# figures with that record, so --release goes in a run of its own once the
# record is committed.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: enc-gds enc-abstract top-gds handoff
	@failed=0; \
	signoff run signoff/mipg_enc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mipg_enc || failed=1; \
	signoff run signoff/mipg.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mipg || failed=1; \
	for check in own-checks scan-shift flat-timing clock-report power-loads handoff-check; do \
	    $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	exit $$failed

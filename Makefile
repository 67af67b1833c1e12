# Estragon-MIPG: synthesis, layout and sign-off of the encoder partition
# (mipg_enc) and the top (mipg). The tools that run each step are named in
# tools/README.rst.

BUILD := build
.DEFAULT_GOAL := place

include tools/*.mk

.PHONY: synth place images early
.PHONY: enc-synth enc-floorplan enc-scan enc-pdn enc-place enc-views enc-cts
.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-cts

# Encoder partition, hardened first
enc-synth: $(BUILD)/mipg_enc/synth.done
enc-floorplan: $(BUILD)/mipg_enc/floorplan.done
enc-scan: $(BUILD)/mipg_enc/scan.done
enc-pdn: $(BUILD)/mipg_enc/pdn.done
enc-place: $(BUILD)/mipg_enc/place.done
enc-views: $(BUILD)/mipg_enc/views.done
enc-cts: $(BUILD)/mipg_enc/cts.done

# Top, with the partition placed twice
top-synth: $(BUILD)/mipg/synth.done
top-floorplan: $(BUILD)/mipg/floorplan.done
top-scan: $(BUILD)/mipg/scan.done
top-pdn: $(BUILD)/mipg/pdn.done
top-place: $(BUILD)/mipg/place.done
top-cts: $(BUILD)/mipg/cts.done

synth: enc-synth top-synth
place: enc-place top-place
images: $(BUILD)/mipg_enc/image.done $(BUILD)/mipg/image.done

# Constraints and taps of each placed level, before routing
early: place
	signoff run signoff/mipg_enc.toml --early $(BUILD)/mipg_enc/place/mipg_enc.def
	signoff run signoff/mipg.toml --early $(BUILD)/mipg/place/mipg.def

# bd_eval, 1.1 GHz speed grade, rate floor ECO: a metal-only change on the routed 1.1 GHz top (make include)

include flow/bd_eval_1100_eco/sources.mk
-include flow/bd_eval_1100_eco/bench.mk

# Each stage has a hash file of its inputs' content, so that it is redone when
# that content changes and not when the inputs are merely written again alike.
# $(call floor_content_hash,name,files)
define floor_content_hash
$(FLOOR_BUILD)/hash/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "floor $(1): inputs changed"; fi
endef

# synthesis of the patched RTL, which the ECO'd layout is proved equal to
FLOOR_SDC := constraints/bd_eval_1100_func.sdc
FLOOR_LANE_VIEWS := build/bd_eval_1100/lane_views

$(eval $(call floor_content_hash,synth,$(wildcard $(FLOOR_PATCHES)) $(BD_SOURCES) $(FLOOR_SDC) tools/synth.tcl $(FLOOR_LANE_VIEWS)/qr_lane.lef))

.PHONY: floor-synth
floor-synth: $(FLOOR_BUILD)/synth/$(BD).v

$(FLOOR_BUILD)/synth/$(BD).v: $(FLOOR_BUILD)/hash/synth.sha | $(FLOOR_SRC)/sources.ok
	$(call synthesize_top,$(BD),$(FLOOR_SOURCES),$(abspath $(FLOOR_SDC)),$(FLOOR_BUILD)/synth,\
	  $(call macro_libs,$(BD_SRAMS)) $(FLOOR_LANE_VIEWS)/qr_lane_slow.lib)

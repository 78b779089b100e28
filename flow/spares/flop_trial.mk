# Spare flop trial on the rate floor ECO'd 1.1 GHz top: the acknowledge held one core cycle (make include)

TRIAL_BUILD := build/flop_trial
TRIAL_SRC := $(TRIAL_BUILD)/src
TRIAL_PATCH := eco/flop_trial_rtl.patch
TRIAL_SOURCES = $(patsubst rtl/%,$(TRIAL_SRC)/rtl/%,$(BD_SOURCES))

.PHONY: trial-sources trial-synth trial-layout trial-gds trial-paths trial-paths-fails trial-layout-fails

# the floor ECO's sources with the trial's patch on top
trial-sources: $(TRIAL_SRC)/sources.ok

$(TRIAL_SRC)/sources.ok: $(FLOOR_SRC)/sources.ok $(TRIAL_PATCH)
	rm -rf $(TRIAL_SRC) && mkdir -p $(TRIAL_SRC)
	cp -r $(FLOOR_SRC)/rtl $(FLOOR_SRC)/tb $(FLOOR_SRC)/tests $(TRIAL_SRC)/
	patch -p1 -s -d $(TRIAL_SRC) < $(TRIAL_PATCH)
	touch $@

# synthesis of the patched RTL, which the changed layout is proved equal to
trial-synth: $(TRIAL_BUILD)/synth/$(BD).v

$(TRIAL_BUILD)/synth/$(BD).v: $(TRIAL_SRC)/sources.ok $(FLOOR_SDC) tools/synth.tcl
	$(call synthesize_top,$(BD),$(TRIAL_SOURCES),$(abspath $(FLOOR_SDC)),$(TRIAL_BUILD)/synth,\
	  $(call macro_libs,$(BD_SRAMS)) $(FLOOR_LANE_VIEWS)/qr_lane_slow.lib)

# metal-only change on the released ECO'd top
TRIAL_START := $(FLOOR_BUILD)/final.odb
TRIAL_WORK := $(TRIAL_BUILD)/flow
TRIAL_RESULTS := $(TRIAL_WORK)/results/asap7/$(BD)/base
TRIAL_LOG := $(TRIAL_WORK)/logs/asap7/$(BD)/base/5_5_flop_trial.log
TRIAL_VARS = $(FLOOR_FLOW_VARS) TRIAL_START=5_4_trial_start.odb TRIAL_NETLIST=$(abspath $(TRIAL_BUILD)/synth/$(BD).v)

trial-layout: $(TRIAL_BUILD)/eco.odb
trial-gds: $(TRIAL_BUILD)/final.gds $(TRIAL_BUILD)/final.def

$(TRIAL_BUILD)/eco.odb: $(TRIAL_START) $(FLOOR_START_SDC) flow/spares/flop_trial.tcl | $(TRIAL_BUILD)/synth/$(BD).v
	rm -rf $(TRIAL_WORK) && mkdir -p $(TRIAL_RESULTS)
	cp $(TRIAL_START) $(TRIAL_RESULTS)/5_4_trial_start.odb
	cp $(FLOOR_START_SDC) $(TRIAL_RESULTS)/5_route.sdc
	$(call layout_top,$(FLOOR_CONFIG),$(TRIAL_WORK),$(TRIAL_BUILD)/synth/$(BD).v,\
	  run RUN_SCRIPT=$(abspath flow/spares/flop_trial.tcl) RUN_LOG_NAME_STEM=5_5_flop_trial,$(TRIAL_VARS))
	@grep -q "^flop trial: done" $(TRIAL_LOG) || { grep "flop trial" $(TRIAL_LOG) | tail -3; echo "the spare flop trial did not finish"; exit 1; }
	cp $(TRIAL_RESULTS)/5_route.odb $@

$(TRIAL_BUILD)/final.odb $(TRIAL_BUILD)/final.gds &: $(TRIAL_BUILD)/eco.odb
	cp $(TRIAL_BUILD)/eco.odb $(TRIAL_RESULTS)/5_route.odb
	$(call layout_top,$(FLOOR_CONFIG),$(TRIAL_WORK),$(TRIAL_BUILD)/synth/$(BD).v,do-finish do-gds,$(FLOOR_FLOW_VARS))
	cp $(TRIAL_RESULTS)/6_final.odb $(TRIAL_BUILD)/final.odb
	cp $(TRIAL_RESULTS)/6_final.gds $(TRIAL_BUILD)/final.gds

$(TRIAL_BUILD)/%.def: $(TRIAL_BUILD)/%.odb
	$(call stage_def_top,$<,$@)

# The stage must stop on a netlist without the held acknowledge: the floor
# ECO's own synthesized netlist.
TRIAL_REFUSAL := $(TRIAL_BUILD)/refusal
trial-layout-fails:
	rm -rf $(TRIAL_REFUSAL) && mkdir -p $(TRIAL_REFUSAL)/results/asap7/$(BD)/base
	cp $(TRIAL_START) $(TRIAL_REFUSAL)/results/asap7/$(BD)/base/5_4_trial_start.odb
	cp $(FLOOR_START_SDC) $(TRIAL_REFUSAL)/results/asap7/$(BD)/base/5_route.sdc
	$(call layout_top,$(FLOOR_CONFIG),$(TRIAL_REFUSAL),$(FLOOR_BUILD)/synth/$(BD).v,\
	  run RUN_SCRIPT=$(abspath flow/spares/flop_trial.tcl) RUN_LOG_NAME_STEM=5_5_flop_trial,\
	  $(TRIAL_VARS) TRIAL_NETLIST=$(abspath $(FLOOR_BUILD)/synth/$(BD).v)) > $(TRIAL_REFUSAL)/run.log 2>&1; test $$? -ne 0
	grep -q "flop trial: no register u_ring.acknowledge_held in $(abspath $(FLOOR_BUILD)/synth/$(BD).v)" $(TRIAL_REFUSAL)/run.log
	@echo "the spare flop trial stops on a netlist without the held acknowledge"

# the changed paths and the clock leaf's other sinks on a sign-off run's
# netlist and parasitics: SS setup and FF hold in the functional mode, FF hold
# in the shift mode for the scan hops
TRIAL_PATHS := $(TRIAL_BUILD)/paths
TRIAL_BEFORE_RUN ?= build/signoff/bd_eval_1100_eco
TRIAL_AFTER_RUN ?= $(TRIAL_BUILD)/so_trial

# $(call trial_paths,sign-off run folder,mode,corner,lane view,output stem)
trial_paths = env -u BD_SCAN_FREE -u LANE_SCAN_FREE PATHS_CORNER=$(3) PATHS_MODE=$(2) \
  PATHS_LIBS="$(call corner_libs,$(3)) $(FLOOR_LANE_VIEWS)/qr_lane_$(4).lib" PATHS_NETLIST=$(1)/layout/final.v \
  PATHS_SPEF=$(1)/parasitics/$(3).spef PATHS_SDC=constraints/bd_eval_1100_$(2).sdc PATHS_REPORT=$(5).txt \
  sta -no_init -no_splash -exit -threads 1 flow/spares/flop_trial_paths.tcl > $(5).log 2>&1; \
  grep -H "^trial paths: " $(5).log && ! grep -q "^FAIL" $(5).log || { tail -5 $(5).log; exit 1; }

# each case is mode, corner and lane view
TRIAL_CASES := func:SS:slow func:FF:fast shift:FF:fast
trial_case = $(call trial_paths,$(1),$(word 1,$(2)),$(word 2,$(2)),$(word 3,$(2)),$(TRIAL_PATHS)/$(3)_$(word 1,$(2))_$(word 2,$(2)))

trial-paths:
	@mkdir -p $(TRIAL_PATHS)
	@$(foreach case,$(TRIAL_CASES),$(call trial_case,$(TRIAL_BEFORE_RUN),$(subst :, ,$(case)),before) &&) true
	@$(foreach case,$(TRIAL_CASES),$(call trial_case,$(TRIAL_AFTER_RUN),$(subst :, ,$(case)),after) &&) true

# The report must refuse a netlist in which the clock leaf is missing.
trial-paths-fails:
	mkdir -p $(TRIAL_PATHS)
	sed 's/clknet_leaf_46_core_clk/clknet_leaf_46_other/g' $(TRIAL_AFTER_RUN)/layout/final.v > $(TRIAL_PATHS)/broken.v
	env -u BD_SCAN_FREE PATHS_CORNER=SS PATHS_MODE=func PATHS_LIBS="$(call corner_libs,SS) $(FLOOR_LANE_VIEWS)/qr_lane_slow.lib" \
	  PATHS_NETLIST=$(TRIAL_PATHS)/broken.v PATHS_SPEF=$(TRIAL_AFTER_RUN)/parasitics/SS.spef \
	  PATHS_SDC=$(FLOOR_SDC) PATHS_REPORT=$(TRIAL_PATHS)/broken.txt \
	  sta -no_init -no_splash -exit -threads 1 flow/spares/flop_trial_paths.tcl > $(TRIAL_PATHS)/broken.log 2>&1; test $$? -eq 2
	grep -q "^FAIL trial paths: the clock leaf clknet_leaf_46_core_clk has no sinks" $(TRIAL_PATHS)/broken.log
	@echo "the trial paths report refuses a netlist without the clock leaf"

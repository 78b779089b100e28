# Spare flop trial on the rate floor ECO'd 1.1 GHz top: the acknowledge held one core cycle (make include)

TRIAL_BUILD := build/flop_trial
TRIAL_SRC := $(TRIAL_BUILD)/src
TRIAL_PATCH := eco/flop_trial_rtl.patch
TRIAL_SOURCES = $(patsubst rtl/%,$(TRIAL_SRC)/rtl/%,$(BD_SOURCES))

.PHONY: trial-sources trial-synth trial-layout trial-gds trial-layout-fails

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


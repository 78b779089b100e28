# bd_eval, 1.1 GHz speed grade, rate floor ECO and the ring's power-up mend: metal-only changes on the routed 1.1 GHz top (make include)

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

# metal-only ECO on the routed 1.1 GHz top
# The start is that top's final database as make rebuilds it, with its spare
# gates placed. The script finds its objects by tracing from the registers,
# rewires free spares and routes only the changed nets again.
FLOOR_START := build/bd_eval_1100/final.odb
FLOOR_START_SDC := build/bd_eval_1100/route.sdc
FLOOR_CONFIGS := flow/bd_eval/config.mk flow/bd_eval_1100/config.mk
FLOOR_CONFIG := flow/bd_eval_1100/config.mk
FLOOR_FLOW_VARS = BD_LANE_VIEWS=$(abspath $(FLOOR_LANE_VIEWS)) BD_LANE_GDS=$(abspath build/qr_lane_1100/final.gds)
FLOOR_WORK := $(FLOOR_BUILD)/flow
FLOOR_RESULTS := $(FLOOR_WORK)/results/asap7/$(BD)/base
FLOOR_LOG := $(FLOOR_WORK)/logs/asap7/$(BD)/base/5_5_eco_floor.log

$(eval $(call floor_content_hash,eco,$(wildcard $(FLOOR_START) $(FLOOR_START_SDC)) $(FLOOR_CONFIGS) flow/bd_eval_1100_eco/eco_floor.tcl))
$(eval $(call floor_content_hash,final,$(FLOOR_BUILD)/ring.odb $(FLOOR_CONFIGS)))

.PHONY: floor-layout floor-gds
floor-layout: $(FLOOR_BUILD)/eco.odb
floor-gds: $(FLOOR_BUILD)/final.gds $(FLOOR_BUILD)/final.def

$(FLOOR_BUILD)/eco.odb: $(FLOOR_BUILD)/hash/eco.sha
	@test -f $(FLOOR_START) -a -f $(FLOOR_START_SDC) || { echo "no routed 1.1 GHz top: make top-1100-gds first"; exit 1; }
	rm -rf $(FLOOR_WORK) && mkdir -p $(FLOOR_RESULTS)
	cp $(FLOOR_START) $(FLOOR_RESULTS)/5_4_floor_start.odb
	cp $(FLOOR_START_SDC) $(FLOOR_RESULTS)/5_route.sdc
	$(call layout_top,$(FLOOR_CONFIG),$(FLOOR_WORK),$(FLOOR_BUILD)/synth/$(BD).v,\
	  run RUN_SCRIPT=$(abspath flow/bd_eval_1100_eco/eco_floor.tcl) RUN_LOG_NAME_STEM=5_5_eco_floor,\
	  $(FLOOR_FLOW_VARS) FLOOR_START=5_4_floor_start.odb)
	@grep -q "^eco floor: done" $(FLOOR_LOG) || { grep "eco floor" $(FLOOR_LOG) | tail -3; echo "the rate floor ECO did not finish"; exit 1; }
	cp $(FLOOR_RESULTS)/5_route.odb $@

# the ring's power-up mend on the floor ECO's routed database
# The stage reads the new registers' names from the patched synthesis, takes
# spare flops and gates for them, clocks and chains each flop, and routes only
# the changed nets again. It writes the objects it picked for the paths report.
RING_NETLIST := $(FLOOR_BUILD)/synth/$(BD).v
RING_LOG := $(FLOOR_WORK)/logs/asap7/$(BD)/base/5_5_ring_reset.log
RING_VARS = $(FLOOR_FLOW_VARS) RING_START=5_5_ring_start.odb

$(eval $(call floor_content_hash,ring,$(FLOOR_BUILD)/eco.odb $(FLOOR_START_SDC) $(FLOOR_CONFIGS) $(RING_NETLIST) flow/bd_eval_1100_eco/eco_ring_reset.tcl))

.PHONY: ring-1100-layout
ring-1100-layout: $(FLOOR_BUILD)/ring.odb

$(FLOOR_BUILD)/ring.odb: $(FLOOR_BUILD)/hash/ring.sha
	mkdir -p $(FLOOR_RESULTS)
	cp $(FLOOR_BUILD)/eco.odb $(FLOOR_RESULTS)/5_5_ring_start.odb
	cp $(FLOOR_START_SDC) $(FLOOR_RESULTS)/5_route.sdc
	$(call layout_top,$(FLOOR_CONFIG),$(FLOOR_WORK),$(RING_NETLIST),\
	  run RUN_SCRIPT=$(abspath flow/bd_eval_1100_eco/eco_ring_reset.tcl) RUN_LOG_NAME_STEM=5_5_ring_reset,\
	  $(RING_VARS) RING_NETLIST=$(abspath $(RING_NETLIST)))
	@grep -q "^ring reset: done" $(RING_LOG) || { grep "ring reset" $(RING_LOG) | tail -3; echo "the ring reset ECO did not finish"; exit 1; }
	cp $(FLOOR_RESULTS)/5_5_ring_reset_objects.txt $(FLOOR_BUILD)/ring_objects.txt
	cp $(FLOOR_RESULTS)/5_route.odb $@

# final stage on the layout with both changes
$(FLOOR_BUILD)/final.odb $(FLOOR_BUILD)/final.gds &: $(FLOOR_BUILD)/hash/final.sha
	cp $(FLOOR_BUILD)/ring.odb $(FLOOR_RESULTS)/5_route.odb
	$(call layout_top,$(FLOOR_CONFIG),$(FLOOR_WORK),$(FLOOR_BUILD)/synth/$(BD).v,do-finish do-gds,$(FLOOR_FLOW_VARS))
	cp $(FLOOR_RESULTS)/6_final.odb $(FLOOR_BUILD)/final.odb
	cp $(FLOOR_RESULTS)/6_final.gds $(FLOOR_BUILD)/final.gds

$(FLOOR_BUILD)/%.def: $(FLOOR_BUILD)/%.odb
	$(call stage_def_top,$<,$@)

# picture of the used spares and the nets they join
.PHONY: floor-image
floor-image: $(FLOOR_BUILD)/final.def flow/bd_eval_1100_eco/image.tcl
	mkdir -p doc/images
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $< > $(FLOOR_BUILD)/final_image.def
	IMAGE_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(call macro_lefs,$(BD_SRAMS)) $(FLOOR_LANE_VIEWS)/qr_lane.lef" \
	IMAGE_DEF=$(FLOOR_BUILD)/final_image.def IMAGE_FILE=doc/images/floor_eco.png IMAGE_RESOLUTION=0.04 \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(BD_THREADS) flow/bd_eval_1100_eco/image.tcl \
	  < /dev/null > $(FLOOR_BUILD)/image.log 2>&1
	@grep "^image:" $(FLOOR_BUILD)/image.log
	@test -s doc/images/floor_eco.png || { tail -5 $(FLOOR_BUILD)/image.log; exit 1; }

# the changed paths on both tops' sign-off netlists and parasitics, SS setup
# and FF hold
FLOOR_PATHS := build/checks_1100_eco/paths

# $(call floor_changed_paths,sign-off run folder,corner,lane view,output stem)
floor_changed_paths = env -u BD_SCAN_FREE -u LANE_SCAN_FREE PATHS_CORNER=$(2) \
  PATHS_LIBS="$(call corner_libs,$(2)) $(FLOOR_LANE_VIEWS)/qr_lane_$(3).lib" PATHS_NETLIST=$(1)/layout/final.v \
  PATHS_SPEF=$(1)/parasitics/$(2).spef PATHS_SDC=$(FLOOR_SDC) PATHS_REPORT=$(strip $(4)).txt \
  sta -no_init -no_splash -exit -threads $(BD_THREADS) flow/bd_eval_1100_eco/changed_paths.tcl > $(strip $(4)).log 2>&1; \
  grep -H "^changed paths: .*worst" $(strip $(4)).log || { tail -5 $(strip $(4)).log; exit 1; }

.PHONY: floor-paths floor-paths-fails
floor-paths:
	@mkdir -p $(FLOOR_PATHS)
	@$(foreach run,bd_eval_1100 bd_eval_1100_eco,$(foreach corner,SS:slow FF:fast,\
	  $(call floor_changed_paths,build/signoff/$(run),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))),\
	    $(FLOOR_PATHS)/$(run)_$(word 1,$(subst :, ,$(corner)))) &&)) true

# The report must refuse a netlist in which a start register of the changed
# paths is missing.
floor-paths-fails:
	mkdir -p $(FLOOR_PATHS)
	sed 's/u_rate\.engine_dup/u_rate.other_dup/' build/signoff/bd_eval_1100_eco/layout/final.v > $(FLOOR_PATHS)/broken.v
	env -u BD_SCAN_FREE PATHS_CORNER=SS PATHS_LIBS="$(call corner_libs,SS) $(FLOOR_LANE_VIEWS)/qr_lane_slow.lib" \
	  PATHS_NETLIST=$(FLOOR_PATHS)/broken.v PATHS_SPEF=build/signoff/bd_eval_1100_eco/parasitics/SS.spef \
	  PATHS_SDC=$(FLOOR_SDC) PATHS_REPORT=$(FLOOR_PATHS)/broken.txt \
	  sta -no_init -no_splash -exit -threads $(BD_THREADS) flow/bd_eval_1100_eco/changed_paths.tcl \
	  > $(FLOOR_PATHS)/broken.log 2>&1; test $$? -eq 2
	grep -q "^FAIL changed paths: 10 of 11 start registers" $(FLOOR_PATHS)/broken.log
	@echo "the changed paths report refuses a netlist without engine_dup"

# The stage must stop on a top without spares: release 1.3's.
FLOOR_REFUSAL := $(FLOOR_BUILD)/refusal
.PHONY: floor-layout-fails
floor-layout-fails:
	rm -rf $(FLOOR_REFUSAL) && mkdir -p $(FLOOR_REFUSAL)/results/asap7/$(BD)/base
	cp build/bd_eval_eco/final.odb $(FLOOR_REFUSAL)/results/asap7/$(BD)/base/5_4_floor_start.odb
	cp $(FLOOR_START_SDC) $(FLOOR_REFUSAL)/results/asap7/$(BD)/base/5_route.sdc
	$(call layout_top,$(FLOOR_CONFIG),$(FLOOR_REFUSAL),$(FLOOR_BUILD)/synth/$(BD).v,\
	  run RUN_SCRIPT=$(abspath flow/bd_eval_1100_eco/eco_floor.tcl) RUN_LOG_NAME_STEM=5_5_eco_floor,\
	  $(FLOOR_FLOW_VARS) FLOOR_START=5_4_floor_start.odb) > $(FLOOR_REFUSAL)/run.log 2>&1; test $$? -ne 0
	grep -q "eco floor: no free placed spare of kind and3 within 100 um" $(FLOOR_REFUSAL)/run.log
	@echo "the rate floor ECO stops on a top without spares"


# The mend must stop on a netlist without its registers: the 1.1 GHz top's own
# synthesis.
RING_REFUSAL := $(FLOOR_BUILD)/ring_refusal
RING_REFUSED_NETLIST := build/bd_eval_1100/synth/$(BD).v
.PHONY: ring-1100-layout-fails
ring-1100-layout-fails:
	@test -f $(FLOOR_BUILD)/eco.odb -a -f $(RING_REFUSED_NETLIST) || { echo "no floor ECO layout or 1.1 GHz synthesis: make floor-layout first"; exit 1; }
	rm -rf $(RING_REFUSAL) && mkdir -p $(RING_REFUSAL)/results/asap7/$(BD)/base
	cp $(FLOOR_BUILD)/eco.odb $(RING_REFUSAL)/results/asap7/$(BD)/base/5_5_ring_start.odb
	cp $(FLOOR_START_SDC) $(RING_REFUSAL)/results/asap7/$(BD)/base/5_route.sdc
	$(call layout_top,$(FLOOR_CONFIG),$(RING_REFUSAL),$(RING_REFUSED_NETLIST),\
	  run RUN_SCRIPT=$(abspath flow/bd_eval_1100_eco/eco_ring_reset.tcl) RUN_LOG_NAME_STEM=5_5_ring_reset,\
	  $(RING_VARS) RING_NETLIST=$(abspath $(RING_REFUSED_NETLIST))) > $(RING_REFUSAL)/run.log 2>&1; test $$? -ne 0
	grep -q "ring reset: no register u_ring.u_regs.u_ring_reset_sync.meta in $(abspath $(RING_REFUSED_NETLIST))" $(RING_REFUSAL)/run.log
	@echo "the ring reset ECO stops on a netlist without the synchronized ring reset"

# the changed paths, the clock leaves' other sinks and the scan hops on two
# sign-off runs' netlists and parasitics, before the mend (a slack run of the
# floor ECO's top alone) and after it: SS setup and FF hold in the functional
# mode, FF hold in the shift mode for the scan hops
RING_PATHS := $(FLOOR_BUILD)/ring_paths
RING_OBJECTS := $(FLOOR_BUILD)/ring_objects.txt
RING_BEFORE_RUN ?= build/so_floor_1100
RING_AFTER_RUN ?= build/signoff/bd_eval_1100_eco

# $(call ring_paths,sign-off run folder,mode,corner,lane view,output stem)
ring_paths = env -u BD_SCAN_FREE -u LANE_SCAN_FREE PATHS_CORNER=$(3) PATHS_MODE=$(2) PATHS_OBJECTS=$(RING_OBJECTS) \
  PATHS_LIBS="$(call corner_libs,$(3)) $(FLOOR_LANE_VIEWS)/qr_lane_$(4).lib" PATHS_NETLIST=$(1)/layout/final.v \
  PATHS_SPEF=$(1)/parasitics/$(3).spef PATHS_SDC=constraints/bd_eval_1100_$(2).sdc PATHS_REPORT=$(5).txt \
  sta -no_init -no_splash -exit -threads $(BD_THREADS) flow/bd_eval_1100_eco/ring_reset_paths.tcl > $(5).log 2>&1; \
  grep -H "^ring paths: " $(5).log && ! grep -q "^FAIL" $(5).log || { tail -5 $(5).log; exit 1; }

# each case is mode, corner and lane view
RING_CASES := func:SS:slow func:FF:fast shift:FF:fast
ring_case = $(call ring_paths,$(1),$(word 1,$(2)),$(word 2,$(2)),$(word 3,$(2)),$(RING_PATHS)/$(3)_$(word 1,$(2))_$(word 2,$(2)))

.PHONY: ring-1100-paths ring-1100-paths-fails
ring-1100-paths:
	@mkdir -p $(RING_PATHS)
	@$(foreach case,$(RING_CASES),$(call ring_case,$(RING_BEFORE_RUN),$(subst :, ,$(case)),before) &&) true
	@$(foreach case,$(RING_CASES),$(call ring_case,$(RING_AFTER_RUN),$(subst :, ,$(case)),after) &&) true

# The report must refuse a netlist in which a clock leaf of the new flops is
# missing.
ring-1100-paths-fails:
	mkdir -p $(RING_PATHS)
	leaf=$$(sed -n 's/^leaf //p' $(RING_OBJECTS) | head -1); test -n "$$leaf" && \
	  sed "s/\b$$leaf\b/$${leaf}_other/g" $(RING_AFTER_RUN)/layout/final.v > $(RING_PATHS)/broken.v
	env -u BD_SCAN_FREE PATHS_CORNER=SS PATHS_MODE=func PATHS_OBJECTS=$(RING_OBJECTS) \
	  PATHS_LIBS="$(call corner_libs,SS) $(FLOOR_LANE_VIEWS)/qr_lane_slow.lib" \
	  PATHS_NETLIST=$(RING_PATHS)/broken.v PATHS_SPEF=$(RING_AFTER_RUN)/parasitics/SS.spef \
	  PATHS_SDC=$(FLOOR_SDC) PATHS_REPORT=$(RING_PATHS)/broken.txt \
	  sta -no_init -no_splash -exit -threads $(BD_THREADS) flow/bd_eval_1100_eco/ring_reset_paths.tcl \
	  > $(RING_PATHS)/broken.log 2>&1; test $$? -eq 2
	grep -q "^FAIL ring paths: the clock leaf .* has no sinks" $(RING_PATHS)/broken.log
	@echo "the ring paths report refuses a netlist without the new flops' clock leaf"

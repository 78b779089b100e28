# Boninite-BD build: the QR lane partition and the top level

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

include tools/flow.mk

# QR lane
LANE := qr_lane
LANE_BUILD := build/qr_lane
LANE_SYNTH := build/synth/qr_lane
LANE_CONFIG := flow/qr_lane/config.mk
# every settings file that the level's config reads, for the stage hashes
LANE_CONFIGS := $(LANE_CONFIG)
LANE_WORK := $(LANE_BUILD)/flow
LANE_RESULTS := $(LANE_WORK)/results/asap7/qr_lane/base
LANE_SDC := constraints/qr_lane_func.sdc
LANE_SHIFT_SDC := constraints/qr_lane_shift.sdc
LANE_MACROS := fakeregfile_128x64
LANE_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/qr_lane.json"))["files"]))' 2>/dev/null)
LANE_FLOORPLAN_HOOKS := $(addprefix flow/qr_lane/,floorplan.tcl pins.tcl scan_swap.tcl macros.tcl taps.tcl pdn.tcl)

# files of the spare cells' step, which only a level that has spares names
LANE_SPARE_FILES ?=

# Each stage has a hash file of its inputs' content, rewritten only when that
# content changes, so a stage is redone when an input changes and not when it
# is merely touched or rebuilt alike.
# $(call content_hash,name,files,settings)
define content_hash
$(LANE_BUILD)/hash/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call content_hash,synth,$(LANE_SOURCES) $(LANE_SDC) tools/synth.tcl,$(SYNTH_DONT_USE) $(SYNTH_LEAK_PRICE)))
$(eval $(call content_hash,floorplan,$(LANE_SYNTH)/$(LANE).v $(LANE_SDC) $(LANE_CONFIGS) $(LANE_FLOORPLAN_HOOKS),))
$(eval $(call content_hash,place,$(LANE_BUILD)/floorplan.odb $(LANE_SDC) $(LANE_CONFIGS) flow/qr_lane/scan_stitch.tcl $(LANE_SPARE_FILES),))
$(eval $(call content_hash,cts,$(LANE_BUILD)/place.odb $(LANE_CONFIGS) $(LANE_SDC) flow/qr_lane/post_cts.tcl,))
$(eval $(call content_hash,route,$(LANE_BUILD)/cts.odb $(LANE_CONFIGS),))
$(eval $(call content_hash,eco,$(LANE_BUILD)/route.odb flow/qr_lane/eco.tcl,))
$(eval $(call content_hash,final,$(LANE_BUILD)/eco.odb $(LANE_CONFIGS),))

.PHONY: lane lane-synth lane-floorplan lane-place lane-cts lane-route lane-eco lane-gds lane-views lane-prove lane-check lane-report lane-early lane-image lane-route-image ci-lane

lane: lane-place

lane-synth: $(LANE_SYNTH)/$(LANE).v
lane-floorplan: $(LANE_BUILD)/floorplan.def
lane-place: $(LANE_BUILD)/place.def
lane-cts: $(LANE_BUILD)/cts.def
lane-route: $(LANE_BUILD)/route.def
lane-eco: $(LANE_BUILD)/eco.odb
lane-gds: $(LANE_BUILD)/final.gds $(LANE_BUILD)/final.def

$(LANE_SYNTH)/$(LANE).v: $(LANE_BUILD)/hash/synth.sha
	@test -n "$(LANE_SOURCES)" || { echo "no lane sources: designs/qr_lane.json is missing"; exit 1; }
	$(call synthesize,$(LANE),$(LANE_SOURCES),$(LANE_SDC),$(LANE_SYNTH),$(LANE_MACROS))

$(LANE_BUILD)/floorplan.odb: $(LANE_BUILD)/hash/floorplan.sha
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),$(LANE_SYNTH)/$(LANE).v,do-yosys do-1_synth do-floorplan)
	cp $(LANE_RESULTS)/2_floorplan.odb $@

$(LANE_BUILD)/place.odb: $(LANE_BUILD)/hash/place.sha
	cp $(LANE_BUILD)/floorplan.odb $(LANE_RESULTS)/2_floorplan.odb
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),$(LANE_SYNTH)/$(LANE).v,do-place)
	cp $(LANE_RESULTS)/3_place.odb $@

$(LANE_BUILD)/cts.odb: $(LANE_BUILD)/hash/cts.sha
	cp $(LANE_BUILD)/place.odb $(LANE_RESULTS)/3_place.odb
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),$(LANE_SYNTH)/$(LANE).v,do-cts)
	cp $(LANE_RESULTS)/4_cts.odb $@

$(LANE_BUILD)/route.odb: $(LANE_BUILD)/hash/route.sha
	cp $(LANE_BUILD)/cts.odb $(LANE_RESULTS)/4_cts.odb
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),$(LANE_SYNTH)/$(LANE).v,do-route)
	cp $(LANE_RESULTS)/5_route.odb $@

# routing ECO: the nets that the router's last markers name are routed again
$(LANE_BUILD)/eco.odb: $(LANE_BUILD)/hash/eco.sha
	cp $(LANE_BUILD)/route.odb $(LANE_RESULTS)/5_route.odb
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),$(LANE_SYNTH)/$(LANE).v,\
	  run RUN_SCRIPT=$(abspath flow/qr_lane/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco)
	@grep -E "^eco: (after|0 nets)" $(LANE_WORK)/logs/asap7/qr_lane/base/5_4_eco.log \
	  || { echo "the ECO stage did not finish"; exit 1; }
	cp $(LANE_RESULTS)/5_route.odb $@

$(LANE_BUILD)/final.odb $(LANE_BUILD)/final.gds &: $(LANE_BUILD)/hash/final.sha
	cp $(LANE_BUILD)/eco.odb $(LANE_RESULTS)/5_route.odb
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),$(LANE_SYNTH)/$(LANE).v,do-finish do-gds)
	cp $(LANE_RESULTS)/6_final.odb $(LANE_BUILD)/final.odb
	cp $(LANE_RESULTS)/6_final.gds $(LANE_BUILD)/final.gds

$(LANE_BUILD)/%.def: $(LANE_BUILD)/%.odb
	$(call stage_def,$<,$@)

# abstract and timing views of the routed lane, one corner a session
LANE_VIEWS := $(LANE_BUILD)/views
LANE_VIEW_CORNERS := SS TT FF
LANE_VIEW_FILES := $(LANE_VIEWS)/qr_lane.lef $(foreach corner,ss tt ff,$(LANE_VIEWS)/qr_lane_$(corner).lib)

lane-views: $(LANE_VIEW_FILES)

$(LANE_VIEW_FILES) &: $(LANE_BUILD)/final.odb flow/qr_lane/views.tcl $(LANE_SDC)
	@mkdir -p $(LANE_VIEWS)
	$(foreach corner,$(LANE_VIEW_CORNERS),$(call run_script,flow/qr_lane/views.tcl,$(LANE_VIEWS)/$(corner).log,\
	  VIEW_ODB=$(abspath $<) VIEW_SDC=$(abspath $(LANE_SDC)) VIEW_CORNER=$(corner) VIEW_DIR=$(abspath $(LANE_VIEWS))) &&) true

# equivalence of the placed netlist with the RTL
$(LANE_BUILD)/prove.ok: $(LANE_BUILD)/place.odb $(LANE_SOURCES)
	$(call prove,$(LANE),$(LANE_SOURCES),$<,$(LANE_BUILD)/prove,$(LANE_SYNTH),core_clk,$(LANE_MACROS),core_rst_n: 0)
	touch $@

lane-prove: $(LANE_BUILD)/prove.ok

# placed lane: unconstrained endpoints, constraints that match nothing,
# illegal macros and unconnected supplies, in both modes
lane-check: $(LANE_BUILD)/place.def
	$(call check_placed,flow/qr_lane/check_placed.tcl,$<,$(LANE_SDC),$(LANE_MACROS)) > $(LANE_BUILD)/check_func.log 2>&1 \
	  || { grep FAULT $(LANE_BUILD)/check_func.log; exit 1; }
	$(call check_placed,flow/qr_lane/check_placed.tcl,$<,$(LANE_SHIFT_SDC),$(LANE_MACROS),0) > $(LANE_BUILD)/check_shift.log 2>&1 \
	  || { grep FAULT $(LANE_BUILD)/check_shift.log; exit 1; }
	@tail -1 $(LANE_BUILD)/check_func.log

# timing, cells and utilization of the placed lane at the slow corner
lane-report: $(LANE_BUILD)/place.def
	$(call check_placed,flow/qr_lane/report_placed.tcl,$<,$(LANE_SDC),$(LANE_MACROS)) > $(LANE_BUILD)/place_report.txt 2>&1
	@grep -E "^(cells|core|wns|tns|worst)" $(LANE_BUILD)/place_report.txt

# constraints and taps against the sign-off limits
lane-early: $(LANE_BUILD)/place.def
	signoff run signoff/qr_lane.toml --early $< --out $(LANE_BUILD)/so_early

# picture of the placed lane, without the supply wiring that would hide the cells
doc/images/lane_placed.png: $(LANE_BUILD)/place.def flow/qr_lane/image.tcl
	@mkdir -p $(@D)
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $< > $(LANE_BUILD)/place_image.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LANE_BUILD)/place_image.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.25 \
	  IMAGE_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(call macro_lefs,$(LANE_MACROS))" \
	  openroad -exit -no_init flow/qr_lane/image.tcl > $(LANE_BUILD)/image.log 2>&1

# picture of the routed lane: cells and the M5 signal wiring, without fill,
# supply and the lower layers, which would cover the cells
LANE_ROUTE_IMAGE ?= doc/images/lane_routed.png
$(LANE_ROUTE_IMAGE): $(LANE_BUILD)/final.def flow/qr_lane/image.tcl
	@mkdir -p $(@D)
	sed '/^    - FILLER_/d' $< > $(LANE_BUILD)/final_image.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LANE_BUILD)/final_image.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.2 \
	  IMAGE_HIDE="Nets/Power Nets/Ground $(foreach layer,M1 M2 M3 M4 V1 V2 V3 V4,Layers/$(layer))" \
	  IMAGE_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(call macro_lefs,$(LANE_MACROS))" \
	  openroad -exit -no_init flow/qr_lane/image.tcl > $(LANE_BUILD)/image_routed.log 2>&1

lane-image: doc/images/lane_placed.png $(LANE_ROUTE_IMAGE)
lane-route-image: $(LANE_ROUTE_IMAGE)

# CI: the lane through global placement, its checks and its proof
ci-lane: lane-place
	$(MAKE) --no-print-directory lane-check lane-prove lane-early

-include flow/*/level.mk
-include flow/spares/flop_trial.mk
include scripts/checks.mk flow/bd_eval_1100_eco/checks.mk scripts/lane_view.mk
include scripts/docs.mk
include tools/handoff.mk scripts/handoff_docs.mk
include scripts/lane_bench.mk
include ci.mk release.mk
include scripts/speed_grade.mk
include scripts/extraction.mk

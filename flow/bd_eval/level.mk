# Top level: synthesis with the lane as a macro, floorplan, placement and checks (make include)

include tools/bd_eval.mk

BD := bd_eval
BD_THREADS ?= 6
BD_BUILD := build/bd_eval
BD_CONFIG := flow/bd_eval/config.mk
# every settings file that the level's config reads, for the stage hashes
BD_CONFIGS := $(BD_CONFIG)
BD_WORK := $(BD_BUILD)/flow
BD_RESULTS := $(BD_WORK)/results/asap7/bd_eval/base
BD_SDC := constraints/bd_eval_func.sdc
BD_SHIFT_SDC := constraints/bd_eval_shift.sdc
BD_SIGNOFF := signoff/bd_eval.toml
BD_SRAMS := fakeram7_256x256 fakeram7_256x32

# Top sources: the design's files without those of the lane, whose place the
# lane's abstract takes. The wrappers that both levels use stay.
BD_SOURCES ?= $(shell python3 -c 'import json; top = json.load(open("design.json"))["files"]; \
  lane = json.load(open("designs/qr_lane.json"))["files"]; \
  own = [f for f in lane if f.startswith(("rtl/lane_", "rtl/qr_lane", "rtl/sram_rf"))]; \
  print(" ".join(f for f in top if f not in own))' 2>/dev/null)

# lane abstract
# The views written from the lane's own layout once it has one, else the box
# estimate. Figures that rest on the estimate are marked as such.
BD_LANE_ODB ?= $(firstword $(wildcard build/qr_lane/final.odb build/qr_lane/route.odb build/qr_lane/place.odb))
BD_LANE_VIEWS ?= $(if $(BD_LANE_ODB),$(BD_BUILD)/lane_views,$(BD_BUILD)/estimate)
BD_LANE_CORNERS := slow typical fast
BD_LANE_LIBS = $(foreach corner,$(BD_LANE_CORNERS),$(BD_LANE_VIEWS)/qr_lane_$(corner).lib)
BD_LANE_SDC ?= constraints/qr_lane_func.sdc
BD_LANE_GDS ?= build/qr_lane/final.gds
BD_FLOW_VARS = BD_LANE_VIEWS=$(abspath $(BD_LANE_VIEWS)) BD_LANE_GDS=$(abspath $(BD_LANE_GDS))

# files of the spare cells' step, which only a level that has spares names
BD_SPARE_FILES ?=
# timing views that synthesis reads, where a level counts them in its hash
BD_SYNTH_VIEWS ?=
# script of the timing ECO stage, and hooks of the global route stage that a
# level adds
BD_ECO_TCL ?= flow/bd_eval/eco.tcl
BD_GRT_FILES ?=

BD_FLOORPLAN_HOOKS := tools/bd_eval_settings.tcl $(addprefix flow/bd_eval/,geometry.tcl floorplan.tcl pins.tcl scan_swap.tcl macros.tcl \
  taps.tcl channels.tcl pdn.tcl dont_use.tcl)

.PHONY: top top-estimate top-views top-synth top-floorplan top-place top-check top-check-fails top-early top-image top-report top-cts top-ir-estimate \
  top-grt top-route top-eco top-gds top-route-image top-route-report

top: top-place

top-estimate: $(BD_BUILD)/estimate/qr_lane.lef
top-views: $(BD_LANE_VIEWS)/qr_lane.lef
top-synth: $(BD_BUILD)/synth/$(BD).v
top-floorplan: $(BD_BUILD)/floorplan.def
top-place: $(BD_BUILD)/place.def

$(BD_BUILD)/estimate/qr_lane.lef: flow/bd_eval/lane_estimate.py
	python3 flow/bd_eval/lane_estimate.py $(BD_BUILD)/estimate

# lane views from its placed or routed database, one corner a session
# The lane's database is not a prerequisite, so that asking for the top's
# views never starts the lane's own layout; they are redone when the content
# of the database, the script or the lane's constraints changes.
BD_LANE_VIEW_INPUTS = $(BD_LANE_ODB) flow/bd_eval/lane_views.tcl $(BD_LANE_SDC)
$(BD_BUILD)/lane_views/qr_lane.lef: FORCE
	@sum="$$(sha256sum $(BD_LANE_VIEW_INPUTS)) $(BD_LANE_CORNERS)"; \
	if [ -f $@ ] && [ "$$sum" = "$$(cat $(@D)/inputs.sha 2>/dev/null)" ]; then exit 0; fi; \
	mkdir -p $(@D) && rm -f $(@D)/inputs.sha && \
	$(foreach corner,$(BD_LANE_CORNERS),$(call run_script_top,flow/bd_eval/lane_views.tcl,$(@D)/$(corner).log,\
	  LANE_ODB=$(abspath $(BD_LANE_ODB)) LANE_SDC_FILE=$(abspath $(BD_LANE_SDC)) \
	  LANE_CORNER=$(corner) VIEWS_DIR=$(abspath $(@D))) &&) echo "$$sum" > $(@D)/inputs.sha

# The views are written together, and the slow one comes with the abstract.
$(BD_LANE_VIEWS)/qr_lane_slow.lib: $(BD_LANE_VIEWS)/qr_lane.lef ;

# Each stage has a hash file of its inputs' content, rewritten only when that
# content changes, so that a stage is redone when an input changes and not
# when it is merely touched or written again alike.
# $(call top_content_hash,name,files)
define top_content_hash
$(BD_BUILD)/hash/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call top_content_hash,synth,$(BD_SOURCES) $(BD_SDC) tools/synth.tcl $(BD_LANE_VIEWS)/qr_lane.lef $(BD_SYNTH_VIEWS)))
$(eval $(call top_content_hash,floorplan,$(BD_BUILD)/synth/$(BD).v $(BD_SDC) $(BD_CONFIGS) $(BD_FLOORPLAN_HOOKS)))
# The layout settings count at every stage, since most of them act after the
# floorplan: a changed hold margin alone must redo global routing.
$(eval $(call top_content_hash,place,$(BD_BUILD)/floorplan.odb $(BD_SDC) $(BD_CONFIGS) $(addprefix flow/bd_eval/,scan_stitch.tcl channel_join.tcl place_repair.tcl) $(BD_SPARE_FILES)))
$(eval $(call top_content_hash,cts,$(BD_BUILD)/place.odb $(BD_SDC) $(BD_CONFIGS) $(addprefix flow/bd_eval/,clock_prep.tcl clock_fix.tcl clock_finish.tcl)))
$(eval $(call top_content_hash,grt,$(BD_BUILD)/cts.odb $(BD_SDC) $(BD_CONFIGS) flow/bd_eval/grt_budgets.tcl $(BD_GRT_FILES)))
$(eval $(call top_content_hash,route,$(BD_BUILD)/grt.odb $(BD_CONFIGS)))
$(eval $(call top_content_hash,eco,$(BD_BUILD)/route.odb $(BD_SDC) $(BD_CONFIGS) $(BD_ECO_TCL)))
$(eval $(call top_content_hash,final,$(BD_BUILD)/eco.odb $(BD_CONFIGS)))

$(BD_BUILD)/synth/$(BD).v: $(BD_BUILD)/hash/synth.sha
	@test -n "$(BD_SOURCES)" || { echo "no top sources: design.json or designs/qr_lane.json is missing"; exit 1; }
	$(call synthesize_top,$(BD),$(BD_SOURCES),$(BD_SDC),$(BD_BUILD)/synth,\
	  $(call macro_libs,$(BD_SRAMS)) $(BD_LANE_VIEWS)/qr_lane_slow.lib)

$(BD_BUILD)/floorplan.odb: $(BD_BUILD)/hash/floorplan.sha
	rm -rf $(BD_WORK)
	$(call layout_top,$(BD_CONFIG),$(BD_WORK),$(BD_BUILD)/synth/$(BD).v,do-yosys do-1_synth do-floorplan,$(BD_FLOW_VARS))
	cp $(BD_RESULTS)/2_floorplan.odb $@

# placement, ending with a first setup repair on placement parasitics
$(BD_BUILD)/place.odb: $(BD_BUILD)/hash/place.sha
	cp $(BD_BUILD)/floorplan.odb $(BD_RESULTS)/2_floorplan.odb
	$(call layout_top,$(BD_CONFIG),$(BD_WORK),$(BD_BUILD)/synth/$(BD).v,do-place,$(BD_FLOW_VARS))
	cp $(BD_RESULTS)/3_place.odb $@

# clock tree, with the SRAMs on the register tree and repair after it
top-cts: $(BD_BUILD)/cts.def

$(BD_BUILD)/cts.odb: $(BD_BUILD)/hash/cts.sha
	cp $(BD_BUILD)/place.odb $(BD_RESULTS)/3_place.odb
	$(call layout_top,$(BD_CONFIG),$(BD_WORK),$(BD_BUILD)/synth/$(BD).v,do-cts,$(BD_FLOW_VARS))
	cp $(BD_RESULTS)/4_cts.odb $@

# global route with repair, judged before detailed routing
top-grt: $(BD_BUILD)/grt.def

$(BD_BUILD)/grt.odb: $(BD_BUILD)/hash/grt.sha
	cp $(BD_BUILD)/cts.odb $(BD_RESULTS)/4_cts.odb
	$(call layout_top,$(BD_CONFIG),$(BD_WORK),$(BD_BUILD)/synth/$(BD).v,do-5_1_grt,$(BD_FLOW_VARS))
	cp $(BD_RESULTS)/5_1_grt.odb $@

# detailed route and fill cells
top-route: $(BD_BUILD)/route.def

$(BD_BUILD)/route.odb: $(BD_BUILD)/hash/route.sha
	cp $(BD_BUILD)/grt.odb $(BD_RESULTS)/5_1_grt.odb
	$(call layout_top,$(BD_CONFIG),$(BD_WORK),$(BD_BUILD)/synth/$(BD).v,\
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(BD_FLOW_VARS))
	cp $(BD_RESULTS)/5_route.odb $@
	cp $(BD_RESULTS)/5_route.sdc $(BD_BUILD)/route.sdc

# timing ECO on the routed database, a pass-through where nothing misses
top-eco: $(BD_BUILD)/eco.odb

$(BD_BUILD)/eco.odb: $(BD_BUILD)/hash/eco.sha
	cp $(BD_BUILD)/route.odb $(BD_RESULTS)/5_route.odb
	cp $(BD_BUILD)/route.sdc $(BD_RESULTS)/5_route.sdc
	$(call layout_top,$(BD_CONFIG),$(BD_WORK),$(BD_BUILD)/synth/$(BD).v,\
	  run RUN_SCRIPT=$(abspath $(BD_ECO_TCL)) RUN_LOG_NAME_STEM=5_4_eco,$(BD_FLOW_VARS))
	@grep -E "^eco: (nothing to mend|after)" $(BD_WORK)/logs/asap7/bd_eval/base/5_4_eco.log \
	  || { echo "the ECO stage did not finish"; exit 1; }
	cp $(BD_RESULTS)/5_route.odb $@

# final database and the GDS with the four lane placements merged in
top-gds: $(BD_BUILD)/final.gds $(BD_BUILD)/final.def

$(BD_BUILD)/final.odb $(BD_BUILD)/final.gds &: $(BD_BUILD)/hash/final.sha
	cp $(BD_BUILD)/eco.odb $(BD_RESULTS)/5_route.odb
	$(call layout_top,$(BD_CONFIG),$(BD_WORK),$(BD_BUILD)/synth/$(BD).v,do-finish do-gds,$(BD_FLOW_VARS))
	cp $(BD_RESULTS)/6_final.odb $(BD_BUILD)/final.odb
	cp $(BD_RESULTS)/6_final.gds $(BD_BUILD)/final.gds

$(BD_BUILD)/%.def: $(BD_BUILD)/%.odb
	$(call stage_def_top,$<,$@)

# floorplan and scan targets on the placed top
BD_CHECK_LEFS = $(BD_LANE_VIEWS)/qr_lane.lef $(call macro_lefs,$(BD_SRAMS) fakeregfile_128x64) $(ASAP7_CELL_LEFS)
BD_LANE_DEF ?= $(firstword $(wildcard build/qr_lane/final.def build/qr_lane/route.def build/qr_lane/place.def))

top-check: $(BD_BUILD)/place.def
	python3 scripts/check_floorplan.py --def $< --config $(BD_CONFIG) --lane-def "$(BD_LANE_DEF)" \
	  $(addprefix --lef ,$(BD_CHECK_LEFS))

# The checker must refuse a broken floorplan: a strip 2% longer than 5:1,
# lane 1 turned R0, a 14 um channel, a ring pin on the wrong edge and signals
# allowed on M8.
top-check-fails: $(BD_BUILD)/estimate/qr_lane.lef
	python3 scripts/check_floorplan.py --def tests/cases/bd_eval_bad_floorplan.def \
	  --config tests/cases/bd_eval_bad_settings.mk $(addprefix --lef ,$< $(call macro_lefs,$(BD_SRAMS))) \
	  > $(BD_BUILD)/check_fails.log; test $$? -eq 1
	grep -q "MISS outline: die 558.480 x 109.350 um, aspect 5.107" $(BD_BUILD)/check_fails.log
	grep -q "MISS macro orientation: lane u_lane1 is N, planned FN" $(BD_BUILD)/check_fails.log
	grep -q "MISS channel width: lane 0 to lane 1: 14.00 um" $(BD_BUILD)/check_fails.log
	grep -q "MISS pin sides: ring_in_valid on the east edge" $(BD_BUILD)/check_fails.log
	grep -q "MISS routing layers: top signals may route up to M8" $(BD_BUILD)/check_fails.log
	@echo "the floorplan check refuses the broken floorplan"

top-early: $(BD_BUILD)/place.def
	signoff run $(BD_SIGNOFF) -j $(BD_THREADS) -D lane_views=$(BD_LANE_VIEWS) --early $< --out $(BD_BUILD)/so_early

top-image: $(BD_BUILD)/place.def
	mkdir -p doc/images
	IMAGE_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(call macro_lefs,$(BD_SRAMS)) $(BD_LANE_VIEWS)/qr_lane.lef" \
	IMAGE_DEF=$< IMAGE_FILE=doc/images/top_placed.png IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads $(BD_THREADS) flow/bd_eval/image.tcl > $(BD_BUILD)/image.log 2>&1

# picture of the routed top with its signal wires
BD_ROUTE_IMAGE ?= doc/images/top_routed.png
top-route-image: $(BD_BUILD)/final.def
	mkdir -p doc/images
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $< > $(BD_BUILD)/final_image.def
	IMAGE_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(call macro_lefs,$(BD_SRAMS)) $(BD_LANE_VIEWS)/qr_lane.lef" \
	IMAGE_DEF=$(BD_BUILD)/final_image.def IMAGE_FILE=$(BD_ROUTE_IMAGE) IMAGE_RESOLUTION=0.25 IMAGE_WIRES=1 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(BD_THREADS) flow/bd_eval/image.tcl > $(BD_BUILD)/image_routed.log 2>&1

# routed timing on the extracted parasitics, each mode at the slow and fast corners
top-route-report: $(BD_BUILD)/final.odb
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call run_script_top,flow/bd_eval/report_route.tcl,$(BD_BUILD)/route_report_$(mode)_$(corner).log,\
	    REPORT_CORNER=$(corner) LANE_VIEWS=$(abspath $(BD_LANE_VIEWS)) ROUTE_ODB=$(abspath $<) \
	    ROUTE_SPEF=$(abspath $(BD_RESULTS))/6_final.spef SDC_FILE=$(abspath $(if $(filter func,$(mode)),$(BD_SDC),$(BD_SHIFT_SDC)))) &&)) true
	grep -H -E "^(worst slack|tns)" $(BD_BUILD)/route_report_*.log

# placed timing at the slow corner and global-route congestion
top-report: $(BD_BUILD)/place.odb
	$(call run_script_top,flow/bd_eval/report_place.tcl,$(BD_BUILD)/report_place.log,\
	  PLACE_ODB=$(abspath $<) SDC_FILE=$(abspath $(BD_SDC)) \
	  MACRO_LIBS="$(call macro_libs,$(BD_SRAMS)) $(abspath $(BD_LANE_VIEWS))/qr_lane_slow.lib")
	$(call run_script_top,flow/bd_eval/congestion.tcl,$(BD_BUILD)/congestion.log,\
	  PLACE_ODB=$(abspath $<) CONGESTION_REPORT=$(abspath $(BD_BUILD))/congestion.rpt)
	grep -E "^(wns|tns|worst slack)|period_min" $(BD_BUILD)/report_place.log
	grep -E "GRT-9010|GRT-9011|GRT-0018" $(BD_BUILD)/congestion.log

# drop estimate of the grid at the bump sites, on a placed or later stage
BD_BUMP_X ?= $(shell sed -n 's/^export BD_BUMP_X ?= //p' $(BD_CONFIG))
BD_BUMP_ROWS ?= $(shell sed -n 's/^export BD_BUMP_ROWS ?= //p' $(BD_CONFIG))
BD_BUMP_RAILS_APART ?= $(shell sed -n 's/^export BD_BUMP_RAILS_APART ?= //p' $(BD_CONFIG))
BD_IR_STAGE ?= place
BD_LANE_MW ?= 39.3
top-ir-estimate: $(BD_BUILD)/$(BD_IR_STAGE).odb
	mkdir -p $(BD_BUILD)/ir_estimate
	$(call run_script_top,flow/bd_eval/ir_estimate.tcl,$(BD_BUILD)/ir_estimate/$(BD_IR_STAGE).log,\
	  IR_ODB=$(abspath $<) IR_DIR=$(abspath $(BD_BUILD))/ir_estimate IR_LANE_MW=$(BD_LANE_MW) \
	  BD_BUMP_X="$(BD_BUMP_X)" BD_BUMP_ROWS="$(BD_BUMP_ROWS)" BD_BUMP_RAILS_APART="$(BD_BUMP_RAILS_APART)" \
	  LANE_VIEWS=$(abspath $(BD_LANE_VIEWS)) SDC_FILE=$(abspath $(BD_SDC)) BD_FLOW=$(abspath flow/bd_eval))
	grep -E "^(Net|Worstcase IR drop|Percentage drop)" $(BD_BUILD)/ir_estimate/$(BD_IR_STAGE).log

# equivalence of the synthesized top with the RTL, and of the rate engine's
# products cut out of it
include tools/prove_synth.mk
.PHONY: top-prove
top-prove: $(BD_BUILD)/prove_synth.ok $(BD_BUILD)/prove_quarters.ok

$(BD_BUILD)/prove_synth.ok $(BD_BUILD)/prove_quarters.ok: NUM_CORES = $(BD_THREADS)

$(BD_BUILD)/prove_synth.ok: $(BD_BUILD)/synth/$(BD).v $(BD_SOURCES)
	$(call prove_synth,$(BD),$(BD_SOURCES),$<,$(BD_BUILD)/prove_synth,$(BD_BUILD)/synth,core_clk$(comma) ring_clk,\
	  $(call macro_libs,$(BD_SRAMS)) $(BD_LANE_VIEWS)/qr_lane_slow.lib,core_rst_n: 0$(comma) ring_rst_n: 0)
	touch $@

$(BD_BUILD)/prove_quarters.ok: $(BD_BUILD)/synth/$(BD).v
	$(call prove_quarters,$<,$(BD_BUILD)/prove_quarters)
	touch $@

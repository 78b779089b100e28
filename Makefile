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
LANE_WORK := $(LANE_BUILD)/flow
LANE_RESULTS := $(LANE_WORK)/results/asap7/qr_lane/base
LANE_SDC := constraints/qr_lane_func.sdc
LANE_SHIFT_SDC := constraints/qr_lane_shift.sdc
LANE_MACROS := fakeregfile_128x64
LANE_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/qr_lane.json"))["files"]))' 2>/dev/null)
LANE_FLOORPLAN_HOOKS := $(addprefix flow/qr_lane/,floorplan.tcl pins.tcl scan_swap.tcl macros.tcl taps.tcl pdn.tcl)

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
$(eval $(call content_hash,floorplan,$(LANE_SYNTH)/$(LANE).v $(LANE_SDC) $(LANE_CONFIG) $(LANE_FLOORPLAN_HOOKS),))
$(eval $(call content_hash,place,$(LANE_BUILD)/floorplan.odb $(LANE_CONFIG) flow/qr_lane/scan_stitch.tcl,))

.PHONY: lane lane-synth lane-floorplan lane-place lane-prove lane-check lane-report lane-early lane-image ci-lane

lane: lane-place

lane-synth: $(LANE_SYNTH)/$(LANE).v
lane-floorplan: $(LANE_BUILD)/floorplan.def
lane-place: $(LANE_BUILD)/place.def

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

$(LANE_BUILD)/%.def: $(LANE_BUILD)/%.odb
	$(call stage_def,$<,$@)

# equivalence of the placed netlist with the RTL
$(LANE_BUILD)/prove.ok: $(LANE_BUILD)/place.odb $(LANE_SOURCES)
	$(call prove,$(LANE),$(LANE_SOURCES),$<,$(LANE_BUILD)/prove,$(LANE_SYNTH),core_clk,$(LANE_MACROS))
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

# picture of the placed lane
doc/images/lane_placed.png: $(LANE_BUILD)/place.def flow/qr_lane/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.1 \
	  IMAGE_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(call macro_lefs,$(LANE_MACROS))" \
	  openroad -exit -no_init flow/qr_lane/image.tcl > $(LANE_BUILD)/image.log 2>&1

lane-image: doc/images/lane_placed.png

# CI: the lane through global placement, its checks and its proof
ci-lane: lane-place
	$(MAKE) --no-print-directory lane-check lane-prove lane-early

-include flow/*/level.mk

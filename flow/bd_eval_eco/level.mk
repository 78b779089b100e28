# ECO revision of the top: the repeated code, as a patch on a copy of the sources and a functional ECO on the routed
# top of release 1.2 (make include)

ECO_BUILD := build/bd_eval_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_RTL_PATCH := eco/rtl.patch
ECO_TB_PATCH := eco/tb.patch
ECO_DATA_PATCH := eco/bench_data.patch
# the ring's power-up mend, on top of the repeated code
ECO_RING_RTL_PATCH := eco/ring_reset_rtl.patch
ECO_RING_TB_PATCH := eco/ring_reset_tb.patch
ECO_RTL_PATCHES := $(ECO_RTL_PATCH) $(ECO_RING_RTL_PATCH)
ECO_COPIED := $(sort $(wildcard rtl/*.sv) $(shell find tb tests/cases -type f 2>/dev/null))
ECO_GENERATOR := tests/cases/make_cases.py $(wildcard model/*.py)

.PHONY: eco-sources eco-data-patch

eco-sources: $(ECO_SRC)/sources.ok

# The frozen sources stay as they are; the patches apply to a copy, and the
# bench data of the copy must equal what the generator writes for the ECO.
$(ECO_SRC)/sources.ok: $(ECO_COPIED) $(wildcard eco/*.patch) $(ECO_GENERATOR)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/
	$(foreach patch,$(ECO_RTL_PATCHES),patch -p1 -s -d $(ECO_SRC) < $(patch) &&) true
	$(if $(wildcard $(ECO_TB_PATCH)),patch -p1 -s -d $(ECO_SRC) < $(ECO_TB_PATCH))
	$(if $(wildcard $(ECO_DATA_PATCH)),patch -p1 -s -d $(ECO_SRC) < $(ECO_DATA_PATCH))
	$(if $(wildcard $(ECO_RING_TB_PATCH)),patch -p1 -s -d $(ECO_SRC) < $(ECO_RING_TB_PATCH))
	touch $@

# Each stage has a hash file of its inputs' content, so that it is redone when
# that content changes and not when the inputs are merely written again alike.
# $(call eco_content_hash,name,files)
define eco_content_hash
$(ECO_BUILD)/hash/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco $(1): inputs changed"; fi
endef

# synthesis of the patched RTL, the netlist that the ECO'd layout is proved
# equal to
ECO_SOURCES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(BD_SOURCES))

$(eval $(call eco_content_hash,synth,$(ECO_RTL_PATCHES) $(BD_SOURCES) $(BD_SDC) tools/synth.tcl $(BD_LANE_VIEWS)/qr_lane.lef))

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth/$(BD).v

$(ECO_BUILD)/synth/$(BD).v: $(ECO_BUILD)/hash/synth.sha | $(ECO_SRC)/sources.ok
	$(call synthesize_top,$(BD),$(ECO_SOURCES),$(BD_SDC),$(ECO_BUILD)/synth,\
	  $(call macro_libs,$(BD_SRAMS)) $(BD_LANE_VIEWS)/qr_lane_slow.lib)

# functional ECO on release 1.2's routed top
# The start is the top's final database as make rebuilds it; the script finds
# its objects by name, adds the new cells beside them and routes only their
# nets again.
ECO_WORK := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_WORK)/results/asap7/$(BD)/base
ECO_LOG := $(ECO_WORK)/logs/asap7/$(BD)/base/5_5_eco_function.log

$(eval $(call eco_content_hash,eco,$(BD_BUILD)/final.odb $(BD_CONFIG) flow/bd_eval_eco/eco_function.tcl))
$(eval $(call eco_content_hash,ring,$(ECO_BUILD)/eco.odb $(ECO_BUILD)/synth/$(BD).v $(BD_CONFIG) flow/bd_eval_eco/eco_ring_reset.tcl))
$(eval $(call eco_content_hash,final,$(ECO_BUILD)/eco_ring.odb $(BD_CONFIG)))

.PHONY: eco-layout eco-gds
eco-layout: $(ECO_BUILD)/eco.odb
eco-gds: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.def

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/hash/eco.sha
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_RESULTS)
	cp $(BD_BUILD)/final.odb $(ECO_RESULTS)/5_4_eco_start.odb
	cp $(BD_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(call layout_top,$(BD_CONFIG),$(ECO_WORK),$(ECO_BUILD)/synth/$(BD).v,\
	  run RUN_SCRIPT=$(abspath flow/bd_eval_eco/eco_function.tcl) RUN_LOG_NAME_STEM=5_5_eco_function,\
	  $(BD_FLOW_VARS) ECO_START=5_4_eco_start.odb)
	@grep -q "^eco function: done" $(ECO_LOG) || { echo "the functional ECO did not finish"; exit 1; }
	cp $(ECO_RESULTS)/5_route.odb $@

# the ring's power-up mend, a second functional ECO on the repeated code's
# database, which adds the synchronizer, the hold and the strobe's gate
ECO_RING_LOG := $(ECO_WORK)/logs/asap7/$(BD)/base/5_6_eco_ring_reset.log

.PHONY: eco-ring-layout
eco-ring-layout: $(ECO_BUILD)/eco_ring.odb

$(ECO_BUILD)/eco_ring.odb: $(ECO_BUILD)/hash/ring.sha $(ECO_BUILD)/eco.odb
	@test -f $(ECO_RESULTS)/5_route.sdc || { echo "no constraints of the repeated code's stage: make eco-layout first"; exit 1; }
	cp $(ECO_BUILD)/eco.odb $(ECO_RESULTS)/5_5_ring_start.odb
	$(call layout_top,$(BD_CONFIG),$(ECO_WORK),$(ECO_BUILD)/synth/$(BD).v,\
	  run RUN_SCRIPT=$(abspath flow/bd_eval_eco/eco_ring_reset.tcl) RUN_LOG_NAME_STEM=5_6_eco_ring_reset,\
	  $(BD_FLOW_VARS) ECO_START=5_5_ring_start.odb ECO_NETLIST=$(abspath $(ECO_BUILD)/synth/$(BD).v))
	@grep -q "^eco ring: done" $(ECO_RING_LOG) || { grep "eco ring" $(ECO_RING_LOG) | tail -3; echo "the ring's power-up ECO did not finish"; exit 1; }
	cp $(ECO_RESULTS)/5_route.odb $@

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds &: $(ECO_BUILD)/hash/final.sha
	cp $(ECO_BUILD)/eco_ring.odb $(ECO_RESULTS)/5_route.odb
	$(call layout_top,$(BD_CONFIG),$(ECO_WORK),$(ECO_BUILD)/synth/$(BD).v,do-finish do-gds,$(BD_FLOW_VARS))
	cp $(ECO_RESULTS)/6_final.odb $(ECO_BUILD)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds

$(ECO_BUILD)/%.def: $(ECO_BUILD)/%.odb
	$(call stage_def_top,$<,$@)

# the project's checks on the ECO'd top, the release's top, beside the lane
.PHONY: checks-eco
checks-eco: $(ECO_SRC)/sources.ok
	@status=0; \
	$(MAKE) --no-print-directory -k checks CHECKS=build/checks_eco \
	  CHECK_TOP_DEF=$(ECO_BUILD)/final.def CLOCK_DEF=$(ECO_BUILD)/final.def CHECK_TOP_OUT=build/signoff/bd_eval_eco \
	  CHECK_IR_REPORTS="build/signoff/qr_lane/report.json build/signoff/bd_eval_eco/report.json" \
	  CHECK_RTL=$(ECO_SRC)/rtl CHECK_DESIGN=designs/bd_eval_eco.json CHECK_SIGNOFF=signoff/bd_eval_eco.toml \
	  || status=1; \
	$(MAKE) --no-print-directory check-reset-bound $(RESET_BOUND_1000) || status=1; \
	exit $$status

# The hand-off views are those of the ECO'd top, the release's top.
HANDOFF_TOP_ODB := $(ECO_BUILD)/final.odb
HANDOFF_TOP_GDS := $(ECO_BUILD)/final.gds

# endpoints whose slack the ECO moved by more than 5 ps, SS setup and FF hold,
# from the sign-off runs of both tops
ECO_SLACKS := build/checks_eco/slacks

# $(call endpoint_slacks,sign-off run folder,corner,lane view,table)
endpoint_slacks = env -u BD_SCAN_FREE -u LANE_SCAN_FREE SLACKS_CORNER=$(2) \
  SLACKS_LIBS="$(call corner_libs,$(2)) $(BD_LANE_VIEWS)/qr_lane_$(3).lib" SLACKS_NETLIST=$(1)/layout/final.v \
  SLACKS_SPEF=$(1)/parasitics/$(2).spef SLACKS_SDC=constraints/bd_eval_func.sdc SLACKS_TABLE=$(strip $(4)) \
  sta -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/endpoint_slacks.tcl > $(strip $(4:.txt=.log)) 2>&1 \
  || { tail -5 $(strip $(4:.txt=.log)); exit 1; }

.PHONY: eco-slack-moves eco-slack-moves-fails
eco-slack-moves:
	mkdir -p $(ECO_SLACKS)
	@$(foreach run,bd_eval bd_eval_eco,$(foreach corner,SS:slow FF:fast,\
	  $(call endpoint_slacks,build/signoff/$(run),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))),\
	    $(ECO_SLACKS)/$(run)_$(word 1,$(subst :, ,$(corner))).txt) &&)) true
	python3 scripts/slack_moves.py $(ECO_SLACKS)/bd_eval_SS.txt $(ECO_SLACKS)/bd_eval_eco_SS.txt --label "SS setup" \
	  > $(ECO_SLACKS)/moves_SS.txt; status=$$?; cat $(ECO_SLACKS)/moves_SS.txt; exit $$status
	python3 scripts/slack_moves.py $(ECO_SLACKS)/bd_eval_FF.txt $(ECO_SLACKS)/bd_eval_eco_FF.txt --label "FF hold" \
	  > $(ECO_SLACKS)/moves_FF.txt; status=$$?; cat $(ECO_SLACKS)/moves_FF.txt; exit $$status

# The comparison must refuse a report with a line that it cannot read.
eco-slack-moves-fails:
	sed '12s/$$/ 1.0/' $(ECO_SLACKS)/bd_eval_SS.txt > $(ECO_SLACKS)/broken_SS.txt
	python3 scripts/slack_moves.py $(ECO_SLACKS)/broken_SS.txt $(ECO_SLACKS)/bd_eval_eco_SS.txt \
	  > $(ECO_SLACKS)/broken.log; test $$? -eq 2
	grep -q "^FAIL slack moves: .*broken_SS.txt:12: cannot read" $(ECO_SLACKS)/broken.log
	@echo "the slack comparison refuses a report with a line it cannot read"

# picture of the new cells among the frame logic
.PHONY: eco-image
eco-image: $(ECO_BUILD)/final.def flow/bd_eval_eco/image.tcl
	mkdir -p doc/images
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $< > $(ECO_BUILD)/final_image.def
	IMAGE_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(call macro_lefs,$(BD_SRAMS)) $(BD_LANE_VIEWS)/qr_lane.lef" \
	IMAGE_DEF=$(ECO_BUILD)/final_image.def IMAGE_FILE=doc/images/eco_cells.png IMAGE_RESOLUTION=0.05 IMAGE_CELLS="eco_repeat_*" \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(BD_THREADS) flow/bd_eval_eco/image.tcl \
	  < /dev/null > $(ECO_BUILD)/image.log 2>&1
	@test -s doc/images/eco_cells.png || { tail -5 $(ECO_BUILD)/image.log; exit 1; }

# picture of the ring's power-up mend beside the ring handshake
.PHONY: eco-ring-image
eco-ring-image: $(ECO_BUILD)/final.def flow/bd_eval_eco/image.tcl
	mkdir -p doc/images
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $< > $(ECO_BUILD)/final_image.def
	IMAGE_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(call macro_lefs,$(BD_SRAMS)) $(BD_LANE_VIEWS)/qr_lane.lef" \
	IMAGE_DEF=$(ECO_BUILD)/final_image.def IMAGE_FILE=doc/images/eco_ring_cells.png IMAGE_RESOLUTION=0.01 \
	IMAGE_CELLS="eco_ring_* u_ring.u_regs.u_ring_reset_sync.* u_ring.u_regs.ring_start_hold*" \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(BD_THREADS) flow/bd_eval_eco/image.tcl \
	  < /dev/null > $(ECO_BUILD)/ring_image.log 2>&1
	@test -s doc/images/eco_ring_cells.png || { tail -5 $(ECO_BUILD)/ring_image.log; exit 1; }

# the ECO revision's bench data
include flow/bd_eval_eco/bench.mk

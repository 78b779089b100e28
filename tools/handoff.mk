# Hand-off views of both levels from their routed databases (make include)

HANDOFF_DIR ?= build/handoff
HANDOFF_TRIALS ?= build/handoff_trials
HANDOFF_THREADS ?= 4
HANDOFF_LANE_ODB ?= build/qr_lane/final.odb
HANDOFF_LANE_GDS ?= build/qr_lane/final.gds
HANDOFF_TOP_ODB ?= build/bd_eval/final.odb
HANDOFF_TOP_GDS ?= build/bd_eval/final.gds
HANDOFF_MODES := func shift
# the speed grade's suffix on the constraint files: empty at 1.0 GHz, _1100 at 1.1 GHz
HANDOFF_GRADE ?=
# spare lists, as level=DEF: none at 1.0 GHz
HANDOFF_SPARES ?=
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

# the lane abstract that the top was laid out with
HANDOFF_TOP_LANE_LEF ?= $(BD_LANE_VIEWS)/qr_lane.lef

.PHONY: handoff handoff-fails

handoff: NUM_CORES = $(HANDOFF_THREADS)
handoff: BD_THREADS = $(HANDOFF_THREADS)
handoff-fails: NUM_CORES = $(HANDOFF_THREADS)

# The routed databases are read as they stand: this target never starts a
# layout, and refuses to run without them.
handoff:
	@for file in $(HANDOFF_LANE_ODB) $(HANDOFF_LANE_GDS) $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_LANE_LEF); do \
	  test -f $$file || { echo "handoff: $$file is missing; the routed levels come from make lane-gds and top-gds, which this target does not run"; exit 1; }; \
	done
	@test ! $(HANDOFF_LANE_GDS) -nt $(HANDOFF_TOP_GDS) || \
	  { echo "handoff: $(HANDOFF_LANE_GDS) is newer than $(HANDOFF_TOP_GDS), which holds an older lane; the top's GDS must be written again"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_LOGS)

	$(foreach corner,SS TT FF,$(call run_script,flow/qr_lane/views.tcl,$(HANDOFF_LOGS)/qr_lane_views_$(corner).log,\
	  VIEW_ODB=$(abspath $(HANDOFF_LANE_ODB)) VIEW_SDC=$(abspath constraints/qr_lane$(HANDOFF_GRADE)_func.sdc) \
	  VIEW_CORNER=$(corner) VIEW_DIR=$(abspath $(HANDOFF_DIR))) &&) true
	@cmp -s $(HANDOFF_DIR)/qr_lane.lef $(HANDOFF_TOP_LANE_LEF) || \
	  { echo "handoff: the top was laid out with another lane abstract ($(HANDOFF_TOP_LANE_LEF)) than the lane's layout gives; the top must be laid out again"; exit 1; }
	$(call run_script,flow/handoff/netlist.tcl,$(HANDOFF_LOGS)/qr_lane_netlist.log,\
	  HANDOFF_ODB=$(abspath $(HANDOFF_LANE_ODB)) HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR))/qr_lane.v)

	$(foreach corner,ss tt ff,$(call run_script_top,flow/handoff/parasitics.tcl,$(HANDOFF_LOGS)/bd_eval_parasitics_$(corner).log,\
	  HANDOFF_ODB=$(abspath $(HANDOFF_TOP_ODB)) HANDOFF_SPEF=$(abspath $(HANDOFF_DIR))/bd_eval_$(corner).spef) &&) true
	$(call run_script_top,flow/handoff/netlist.tcl,$(HANDOFF_LOGS)/bd_eval_netlist.log,\
	  HANDOFF_ODB=$(abspath $(HANDOFF_TOP_ODB)) HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR))/bd_eval.v)

	$(foreach mode,$(HANDOFF_MODES),$(call handoff_constraints,qr_lane,$(mode),$(HANDOFF_LANE_ODB),fakeregfile_128x64,) &&) true
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_constraints,bd_eval,$(mode),$(HANDOFF_TOP_ODB),\
	  fakeram7_256x256 fakeram7_256x32,$(abspath $(HANDOFF_DIR))/qr_lane) &&) true

	cp $(HANDOFF_LANE_GDS) $(HANDOFF_DIR)/qr_lane.gds
	cp $(HANDOFF_TOP_GDS) $(HANDOFF_DIR)/bd_eval.gds
	$(foreach entry,$(HANDOFF_SPARES),python3 scripts/spare_list.py $(word 2,$(subst =, ,$(entry))) --lef $(ASAP7_CELL_LEFS) \
	  --output $(HANDOFF_DIR)/$(word 1,$(subst =, ,$(entry)))_spares.csv \
	  --leaves $(HANDOFF_DIR)/$(word 1,$(subst =, ,$(entry)))_spare_leaves.csv &&) true
	python3 flow/handoff/manifest.py --dir $(HANDOFF_DIR) \
	  --source $(HANDOFF_LANE_ODB) $(HANDOFF_LANE_GDS) $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_LANE_LEF) \
	    $(foreach entry,$(HANDOFF_SPARES),$(word 2,$(subst =, ,$(entry)))) \
	    $(foreach level,qr_lane bd_eval,$(foreach mode,$(HANDOFF_MODES),constraints/$(level)$(HANDOFF_GRADE)_$(mode).sdc)) \
	  --view qr_lane.gds=$(HANDOFF_LANE_GDS) qr_lane.lef=$(HANDOFF_LANE_ODB) qr_lane.v=$(HANDOFF_LANE_ODB) \
	    $(foreach corner,ss tt ff,qr_lane_$(corner).lib=$(HANDOFF_LANE_ODB)+constraints/qr_lane$(HANDOFF_GRADE)_func.sdc \
	      qr_lane_$(corner).spef=$(HANDOFF_LANE_ODB)) \
	    $(foreach mode,$(HANDOFF_MODES),qr_lane_$(mode).sdc=$(HANDOFF_LANE_ODB)+constraints/qr_lane$(HANDOFF_GRADE)_$(mode).sdc) \
	    bd_eval.gds=$(HANDOFF_TOP_GDS) bd_eval.v=$(HANDOFF_TOP_ODB) \
	    $(foreach corner,ss tt ff,bd_eval_$(corner).spef=$(HANDOFF_TOP_ODB)) \
	    $(foreach mode,$(HANDOFF_MODES),bd_eval_$(mode).sdc=$(HANDOFF_TOP_ODB)+constraints/bd_eval$(HANDOFF_GRADE)_$(mode).sdc) \
	    $(foreach entry,$(HANDOFF_SPARES),$(word 1,$(subst =, ,$(entry)))_spares.csv=$(word 2,$(subst =, ,$(entry))) \
	      $(word 1,$(subst =, ,$(entry)))_spare_leaves.csv=$(word 2,$(subst =, ,$(entry))))
	@echo "handoff: views of both levels in $(HANDOFF_DIR), listed in $(HANDOFF_DIR)/MANIFEST"

# the 1.1 GHz speed grade's views, in a folder of their own: the lane and the
# top with the rate floor ECO, and both levels' spare lists with their flops'
# clock leaves
.PHONY: handoff-1100
handoff-1100:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=build/handoff_1100 HANDOFF_GRADE=_1100 \
	  HANDOFF_LANE_ODB=build/qr_lane_1100/final.odb HANDOFF_LANE_GDS=build/qr_lane_1100/final.gds \
	  HANDOFF_TOP_ODB=build/bd_eval_1100_eco/final.odb HANDOFF_TOP_GDS=build/bd_eval_1100_eco/final.gds \
	  HANDOFF_TOP_LANE_LEF=build/bd_eval_1100/lane_views/qr_lane.lef \
	  HANDOFF_SPARES="qr_lane=build/qr_lane_1100/final.def bd_eval=build/bd_eval_1100_eco/final.def"

# constraints of one mode written on the routed level, then read back from the
# hand-off's own netlist, parasitics and libraries
# $(call handoff_constraints,level,mode,odb,kit macros,block views)
handoff_constraints = \
  $(call run_script,flow/handoff/constraints.tcl,$(HANDOFF_LOGS)/$(1)_$(2)_constraints.log,\
    HANDOFF_ODB=$(abspath $(3)) HANDOFF_SPEF=$(abspath $(HANDOFF_DIR))/$(1) HANDOFF_MACROS="$(4)" HANDOFF_BLOCKS="$(5)" \
    HANDOFF_SDC=$(abspath constraints/$(1)$(HANDOFF_GRADE)_$(2).sdc) HANDOFF_SDC_OUT=$(abspath $(HANDOFF_DIR))/$(1)_$(2).sdc \
    HANDOFF_FIGURES=$(abspath $(HANDOFF_LOGS))/$(1)_$(2).figures) && \
  $(call run_script,flow/handoff/reread.tcl,$(HANDOFF_LOGS)/$(1)_$(2)_reread.log,\
    HANDOFF_TOP=$(1) HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR))/$(1).v HANDOFF_SPEF=$(abspath $(HANDOFF_DIR))/$(1) \
    HANDOFF_MACROS="$(4)" HANDOFF_BLOCKS="$(5)" HANDOFF_SDC_OUT=$(abspath $(HANDOFF_DIR))/$(1)_$(2).sdc \
    HANDOFF_FIGURES=$(abspath $(HANDOFF_LOGS))/$(1)_$(2).figures) && \
  tail -1 $(HANDOFF_LOGS)/$(1)_$(2)_reread.log

# The hand-off must refuse a missing database, a top GDS older than the lane's,
# a top laid out with another lane abstract, a netlist with a net named like an
# instance, and written constraints that time a port otherwise than the
# design's. The last two cases read a finished hand-off.
HANDOFF_FAILS = $(HANDOFF_TRIALS)/fails
handoff_refused = $(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_FAILS)/$(1) $(2) > $(HANDOFF_FAILS)/$(1).log 2>&1; \
  test $$? -ne 0 && grep -q "$(3)" $(HANDOFF_FAILS)/$(1).log

handoff-fails:
	@test -f $(HANDOFF_DIR)/MANIFEST || { echo "handoff-fails: run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_FAILS) && mkdir -p $(HANDOFF_FAILS)
	$(call handoff_refused,missing,HANDOFF_LANE_ODB=$(HANDOFF_FAILS)/none.odb,$(HANDOFF_FAILS)/none.odb is missing)
	touch $(HANDOFF_FAILS)/newer.gds
	$(call handoff_refused,older,HANDOFF_LANE_GDS=$(HANDOFF_FAILS)/newer.gds,which holds an older lane)
	sed 's/^  SIZE .*/  SIZE 100 BY 100 ;/' $(HANDOFF_TOP_LANE_LEF) > $(HANDOFF_FAILS)/other.lef
	$(call handoff_refused,abstract,HANDOFF_TOP_LANE_LEF=$(HANDOFF_FAILS)/other.lef,laid out with another lane abstract)

	printf '%s\n' 'read_db $(abspath $(HANDOFF_LANE_ODB))' 'set block [ord::get_db_block]' \
	  '[$$block findNet ld_valid] rename [[lindex [$$block getInsts] 0] getName]' \
	  'write_db $(abspath $(HANDOFF_FAILS))/clash.odb' > $(HANDOFF_FAILS)/clash.tcl
	$(call run_script,$(HANDOFF_FAILS)/clash.tcl,$(HANDOFF_FAILS)/clash_db.log,)
	( $(call run_script,flow/handoff/netlist.tcl,$(HANDOFF_FAILS)/clash.log,\
	  HANDOFF_ODB=$(abspath $(HANDOFF_FAILS))/clash.odb HANDOFF_NETLIST=$(abspath $(HANDOFF_FAILS))/clash.v) ) > /dev/null; \
	  test $$? -ne 0 && grep -q "nets named like an instance: 1," $(HANDOFF_FAILS)/clash.log

	sed '/-max .*\[get_ports {ld_data\[3\]}\]$$/s/^set_input_delay 500.0000 /set_input_delay 450.0000 /' \
	  $(HANDOFF_DIR)/qr_lane_func.sdc > $(HANDOFF_FAILS)/qr_lane_func.sdc
	( $(call run_script,flow/handoff/reread.tcl,$(HANDOFF_FAILS)/reread.log,\
	  HANDOFF_TOP=qr_lane HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR))/qr_lane.v HANDOFF_SPEF=$(abspath $(HANDOFF_DIR))/qr_lane \
	  HANDOFF_MACROS=fakeregfile_128x64 HANDOFF_BLOCKS= HANDOFF_SDC_OUT=$(abspath $(HANDOFF_FAILS))/qr_lane_func.sdc \
	  HANDOFF_FIGURES=$(abspath $(HANDOFF_DIR))/logs/qr_lane_func.figures) ) > /dev/null; \
	  test $$? -ne 0 && grep -q "^MISS hand-off timing: ld_data\[3\] setup slack" $(HANDOFF_FAILS)/reread.log
	@echo "the hand-off refuses a missing database, a stale top GDS, another lane abstract, a net named like an instance and changed constraints"

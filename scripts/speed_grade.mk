# Setup endpoints of a sign-off run by unit and path class, for the plan of a faster speed grade (make include)

SPEED_PLAN_RUN ?= build/signoff
SPEED_PLAN_LANE ?= qr_lane
SPEED_PLAN_TOP ?= bd_eval_eco
SPEED_PLAN_OUT ?= build/speed_plan
SPEED_PLAN_LIMIT ?= 91
SPEED_PLAN_THREADS ?= 4
SPEED_PLAN_VIEWS ?= $(dir $(SPEED_PLAN_RUN:/=))bd_eval/lane_views
SPEED_PLAN_LANE_SDC ?= constraints/qr_lane_func.sdc
SPEED_PLAN_TOP_SDC ?= constraints/bd_eval_func.sdc

.PHONY: speed-plan speed-plan-fails

# $(call speed_plan_sta,name,libs,netlists,design,sdc,spef,lane spefs by instance)
# The layout flow's settings for the test controls and the lane inputs must
# not reach a timing run.
speed_plan_sta = env -u BD_SCAN_FREE -u LANE_SCAN_FREE -u BD_LANE_BUDGETS PLAN_LIMIT_PS=$(SPEED_PLAN_LIMIT) \
  PLAN_LIBS="$(strip $(2))" PLAN_NETLISTS="$(strip $(3))" PLAN_DESIGN=$(strip $(4)) PLAN_SDC=$(strip $(5)) \
  PLAN_SPEF=$(strip $(6)) PLAN_BLOCK_SPEFS="$(strip $(7))" \
  PLAN_ENDPOINTS=$(SPEED_PLAN_OUT)/$(strip $(1))_endpoints.txt PLAN_PATHS=$(SPEED_PLAN_OUT)/$(strip $(1))_paths.txt \
  sta -no_init -no_splash -exit -threads $(SPEED_PLAN_THREADS) scripts/path_classes.tcl \
  > $(SPEED_PLAN_OUT)/$(strip $(1)).log 2>&1; \
  grep -q "^path classes:" $(SPEED_PLAN_OUT)/$(strip $(1)).log || { tail -5 $(SPEED_PLAN_OUT)/$(strip $(1)).log; exit 1; }

# $(call speed_plan_classes,name,level,netlist)
speed_plan_classes = python3 scripts/slack_classes.py --level $(2) --limit $(SPEED_PLAN_LIMIT) --title $(1) \
  --endpoints $(SPEED_PLAN_OUT)/$(1)_endpoints.txt --paths $(SPEED_PLAN_OUT)/$(1)_paths.txt $(if $(3),--netlist $(3)) \
  > $(SPEED_PLAN_OUT)/$(1)_classes.txt; status=$$?; cat $(SPEED_PLAN_OUT)/$(1)_classes.txt; test $$status -eq 0

SPEED_PLAN_LANE_RUN = $(SPEED_PLAN_RUN)/$(SPEED_PLAN_LANE)
SPEED_PLAN_TOP_RUN = $(SPEED_PLAN_RUN)/$(SPEED_PLAN_TOP)

# lane and top each alone, as their sign-off runs time them, then both flat
speed-plan:
	mkdir -p $(SPEED_PLAN_OUT)
	$(call speed_plan_sta,$(SPEED_PLAN_LANE),$(call corner_libs,SS),$(SPEED_PLAN_LANE_RUN)/layout/final.v,qr_lane,\
	  $(SPEED_PLAN_LANE_SDC),$(SPEED_PLAN_LANE_RUN)/parasitics/SS.spef,)
	$(call speed_plan_classes,$(SPEED_PLAN_LANE),qr_lane,$(SPEED_PLAN_LANE_RUN)/layout/final.v)
	$(call speed_plan_sta,$(SPEED_PLAN_TOP),$(call corner_libs,SS) $(SPEED_PLAN_VIEWS)/qr_lane_slow.lib,\
	  $(SPEED_PLAN_TOP_RUN)/layout/final.v,bd_eval,$(SPEED_PLAN_TOP_SDC),$(SPEED_PLAN_TOP_RUN)/parasitics/SS.spef,)
	$(call speed_plan_classes,$(SPEED_PLAN_TOP),bd_eval,$(SPEED_PLAN_TOP_RUN)/layout/final.v)
	$(call speed_plan_sta,flat,$(call corner_libs,SS),$(SPEED_PLAN_TOP_RUN)/layout/final.v $(SPEED_PLAN_LANE_RUN)/layout/final.v,\
	  bd_eval,$(SPEED_PLAN_TOP_SDC),$(SPEED_PLAN_TOP_RUN)/parasitics/SS.spef,\
	  $(foreach lane,$(FLAT_LANES),$(lane) $(SPEED_PLAN_LANE_RUN)/parasitics/SS.spef))
	$(call speed_plan_classes,flat,flat,)

# The classes must refuse an endpoint report with a line that they cannot
# read, and a path that no rule claims.
speed-plan-fails:
	sed '0,/(MET)$$/s//(MET) 1.0/' $(SPEED_PLAN_OUT)/$(SPEED_PLAN_LANE)_endpoints.txt > $(SPEED_PLAN_OUT)/broken_endpoints.txt
	python3 scripts/slack_classes.py --level qr_lane --limit $(SPEED_PLAN_LIMIT) \
	  --endpoints $(SPEED_PLAN_OUT)/broken_endpoints.txt --paths $(SPEED_PLAN_OUT)/$(SPEED_PLAN_LANE)_paths.txt \
	  > $(SPEED_PLAN_OUT)/broken.log; test $$? -eq 2
	grep -q "^FAIL slack classes: .*broken_endpoints.txt:[0-9]*: cannot read" $(SPEED_PLAN_OUT)/broken.log
	sed 's/u_norm\./u_other./g' $(SPEED_PLAN_OUT)/$(SPEED_PLAN_LANE)_endpoints.txt > $(SPEED_PLAN_OUT)/stranger_endpoints.txt
	sed 's/u_norm\./u_other./g' $(SPEED_PLAN_OUT)/$(SPEED_PLAN_LANE)_paths.txt > $(SPEED_PLAN_OUT)/stranger_paths.txt
	python3 scripts/slack_classes.py --level qr_lane --limit $(SPEED_PLAN_LIMIT) \
	  --endpoints $(SPEED_PLAN_OUT)/stranger_endpoints.txt --paths $(SPEED_PLAN_OUT)/stranger_paths.txt \
	  > $(SPEED_PLAN_OUT)/stranger.log; test $$? -eq 2
	grep -q "^FAIL slack classes: cannot classify u_other\." $(SPEED_PLAN_OUT)/stranger.log
	@echo "the slack classes refuse a report with a line they cannot read and an endpoint of no class"

# the 1.1 GHz constraints, generated from the 1.0 GHz files of each level and mode
# $(call speed_grade_sdc,level,mode,title,settings,options)
speed_grade_sdc = python3 scripts/speed_grade_sdc.py constraints/$(1)_$(2).sdc constraints/$(1)_1100_$(2).sdc \
  --title "$(3)" $(foreach setting,$(4),--set $(setting)) $(5)
SPEED_GRADE_SDC = \
  $(call speed_grade_sdc,qr_lane,func,QR lane$(comma) 1.1 GHz speed grade$(comma) functional mode (ps$(comma) fF),core_period=909 lane_budget=454,$(1)) && \
  $(call speed_grade_sdc,qr_lane,shift,QR lane$(comma) 1.1 GHz speed grade$(comma) scan shift at 100 MHz (ps$(comma) fF),,$(1)) && \
  $(call speed_grade_sdc,bd_eval,func,bd_eval$(comma) 1.1 GHz speed grade$(comma) functional mode (ps$(comma) fF),core_period=909 lane_budget=454,$(1)) && \
  $(call speed_grade_sdc,bd_eval,shift,bd_eval$(comma) 1.1 GHz speed grade$(comma) scan shift at 100 MHz (ps$(comma) fF),core_period=909,$(1))

.PHONY: constraints-1100 constraints-1100-check constraints-1100-check-fails
constraints-1100:
	$(call SPEED_GRADE_SDC,)

constraints-1100-check:
	$(call SPEED_GRADE_SDC,--check)

# The check must refuse a 1.1 GHz file whose period was edited by hand, and a
# 1.0 GHz file without its period variable.
constraints-1100-check-fails:
	mkdir -p build/speed_grade_sdc
	sed 's/^set core_period 909$$/set core_period 900/' constraints/qr_lane_1100_func.sdc > build/speed_grade_sdc/edited.sdc
	python3 scripts/speed_grade_sdc.py constraints/qr_lane_func.sdc build/speed_grade_sdc/edited.sdc --check \
	  --title "QR lane, 1.1 GHz speed grade, functional mode (ps, fF)" --set core_period=909 --set lane_budget=454 \
	  > build/speed_grade_sdc/edited.log; test $$? -eq 1
	sed '/^set core_period /d' constraints/qr_lane_func.sdc > build/speed_grade_sdc/no_period.sdc
	python3 scripts/speed_grade_sdc.py build/speed_grade_sdc/no_period.sdc build/speed_grade_sdc/out.sdc \
	  --title "QR lane" --set core_period=909 > build/speed_grade_sdc/no_period.log; test $$? -eq 2
	grep -q "'set core_period' stands on 0 lines" build/speed_grade_sdc/no_period.log
	@echo "the constraint generator refuses an edited 1.1 GHz file and a 1.0 GHz file without its period"

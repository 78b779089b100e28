# Hold at FF on the flow's extraction against sign-off's, on one routed 1.1 GHz top (make include)

XTRACT_RUN ?= build/signoff/bd_eval_1100
XTRACT_FLOW_SPEF ?= build/bd_eval_1100/flow/results/asap7/bd_eval/base/6_final.spef
XTRACT_VIEWS ?= build/bd_eval_1100/lane_views
XTRACT_SDC ?= constraints/bd_eval_1100_func.sdc
XTRACT_OUT ?= build/extraction
XTRACT_THREADS ?= 1

# $(call xtract_slacks,spef,table)
# Both runs time sign-off's netlist of the layout with the same libraries and
# constraints, so only the parasitics differ.
xtract_slacks = env -u BD_SCAN_FREE -u LANE_SCAN_FREE SLACKS_CORNER=FF \
  SLACKS_LIBS="$(call corner_libs,FF) $(XTRACT_VIEWS)/qr_lane_fast.lib" SLACKS_NETLIST=$(XTRACT_RUN)/layout/final.v \
  SLACKS_SPEF=$(1) SLACKS_SDC=$(XTRACT_SDC) SLACKS_TABLE=$(2) \
  sta -no_init -no_splash -exit -threads $(XTRACT_THREADS) scripts/endpoint_slacks.tcl > $(2:.txt=.log) 2>&1 \
  || { tail -5 $(2:.txt=.log); exit 1; }

.PHONY: extraction-gap extraction-gap-fails
extraction-gap:
	mkdir -p $(XTRACT_OUT)
	$(call xtract_slacks,$(XTRACT_FLOW_SPEF),$(XTRACT_OUT)/flow_FF.txt)
	$(call xtract_slacks,$(XTRACT_RUN)/parasitics/FF.spef,$(XTRACT_OUT)/signoff_FF.txt)
	python3 scripts/extraction_gap.py $(XTRACT_OUT)/flow_FF.txt $(XTRACT_OUT)/signoff_FF.txt \
	  > $(XTRACT_OUT)/gap_FF.txt; status=$$?; cat $(XTRACT_OUT)/gap_FF.txt; exit $$status

extraction-gap-fails:
	sed '12s/$$/ 1.0/' $(XTRACT_OUT)/flow_FF.txt > $(XTRACT_OUT)/broken_FF.txt
	python3 scripts/extraction_gap.py $(XTRACT_OUT)/broken_FF.txt $(XTRACT_OUT)/signoff_FF.txt \
	  > $(XTRACT_OUT)/broken.log; test $$? -eq 2
	grep -q "^FAIL extraction gap: .*broken_FF.txt:12: cannot read" $(XTRACT_OUT)/broken.log
	sed '/(MET)$$/{x;s/^/x/;/^x\{20\}$$/{x;d};x}' $(XTRACT_OUT)/signoff_FF.txt > $(XTRACT_OUT)/short_FF.txt
	python3 scripts/extraction_gap.py $(XTRACT_OUT)/flow_FF.txt $(XTRACT_OUT)/short_FF.txt \
	  > $(XTRACT_OUT)/short.log; test $$? -eq 2
	grep -q "^FAIL extraction gap: the reports time different ends" $(XTRACT_OUT)/short.log
	@echo "the extraction gap refuses a report with a line it cannot read, and reports of different ends"

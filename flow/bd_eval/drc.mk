# Whole-die DRC of the top with the flow's KLayout deck (make include)

TOP_DRC_DIR ?= build/drc
TOP_DRC_GDS ?= build/bd_eval/final.gds
TOP_DRC_REPORT := $(TOP_DRC_DIR)/bd_eval.lyrdb
TOP_DRC_TIMEOUT ?= 3600
DRC_DECK := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
STOCK_DRC_RULES := flow/bd_eval/stock_drc_rules.txt

.PHONY: top-drc top-drc-fails stock-drc-rules

# $(call drc_summary,report)
drc_summary = python3 scripts/drc_summary.py --top bd_eval --stock $(STOCK_DRC_RULES) --deck $(DRC_DECK) $(1)

top-drc: $(TOP_DRC_REPORT)
	$(call drc_summary,$<)

# The deck runs unchanged, at its own eight threads, over the whole merged GDS.
# The GDS is not a prerequisite, so that this check never starts the top's
# layout; the run is redone when the content of the GDS or the deck changes.
# A report is taken only from a run that ends well, because KLayout writes an
# empty one when it is stopped. KLayout does not stop on TERM inside a long
# operation, so KILL follows a minute later.
$(TOP_DRC_REPORT): FORCE
	@test -f $(TOP_DRC_GDS) || { echo "FAIL top-drc: no $(TOP_DRC_GDS)"; exit 1; }
	@sum="$$(sha256sum $(TOP_DRC_GDS) $(DRC_DECK))"; \
	if [ -f $@ ] && [ "$$sum" = "$$(cat $@.sha 2>/dev/null)" ]; then exit 0; fi; \
	echo "top-drc: $(TOP_DRC_GDS) of $$(date -u -r $(TOP_DRC_GDS) '+%F %T UTC')"; \
	mkdir -p $(@D) && rm -f $@ $@.part && \
	/usr/bin/time -v -o $(@D)/bd_eval.time timeout -k 60 $(TOP_DRC_TIMEOUT) \
	  klayout -zz -rd in_gds=$(abspath $(TOP_DRC_GDS)) -rd report_file=$(abspath $@.part) -r $(DRC_DECK) \
	  > $(@D)/bd_eval.log 2>&1 || { tail -20 $(@D)/bd_eval.log; grep -E 'Command|Exit status' $(@D)/bd_eval.time; exit 1; }; \
	test -s $@.part && mv $@.part $@ && echo "$$sum" > $@.sha && grep -E 'Elapsed|Maximum resident' $(@D)/bd_eval.time

# summary refuses a marker of a rule that the stock design keeps, an empty
# report and a report of another cell
top-drc-fails:
	@mkdir -p $(TOP_DRC_DIR)
	$(call drc_summary,tests/cases/bd_eval_drc_bad.lyrdb) > $(TOP_DRC_DIR)/fails_rule.log; test $$? -eq 1
	grep -q "^MISS DRC: 3 markers of 2 rules that the stock design does not break: M6.W.2, V7.M7.EN.1" $(TOP_DRC_DIR)/fails_rule.log
	: > $(TOP_DRC_DIR)/empty.lyrdb
	$(call drc_summary,$(TOP_DRC_DIR)/empty.lyrdb) > $(TOP_DRC_DIR)/fails_empty.log; test $$? -eq 2
	sed 's|<top-cell>bd_eval<|<top-cell>qr_lane<|' tests/cases/bd_eval_drc_bad.lyrdb > $(TOP_DRC_DIR)/other_cell.lyrdb
	$(call drc_summary,$(TOP_DRC_DIR)/other_cell.lyrdb) > $(TOP_DRC_DIR)/fails_cell.log; test $$? -eq 2
	@echo "top-drc summary refused all three reports"

# rules that the stock design breaks: the flow's own gcd for asap7, to GDS
# and through the flow's drc target
STOCK_DRC_WORK := $(TOP_DRC_DIR)/gcd
STOCK_DRC_CORES ?= 4

stock-drc-rules:
	@mkdir -p $(STOCK_DRC_WORK)
	env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk WORK_HOME=$(abspath $(STOCK_DRC_WORK)) \
	  NUM_CORES=$(STOCK_DRC_CORES) drc > $(STOCK_DRC_WORK).log 2>&1 || { tail -20 $(STOCK_DRC_WORK).log; exit 1; }
	python3 scripts/drc_summary.py --write-stock $(STOCK_DRC_RULES) --deck $(DRC_DECK) --command "make stock-drc-rules" \
	  $(STOCK_DRC_WORK)/reports/asap7/gcd/base/6_drc.lyrdb

# Figures for the documents (make include)

DOCS_BUILD ?= build/docs
CELL_COUNT_NETLIST ?= build/bd_eval/synth/bd_eval.v
CELL_COUNT_DEF ?= build/bd_eval/final.def
CELL_COUNT_LEFS = $(ASAP7_CELL_LEFS) $(call macro_lefs,$(BD_SRAMS)) $(BD_LANE_VIEWS)/qr_lane.lef

.PHONY: cell-count

# The top's cells by unit and class, after synthesis and in the final layout,
# and after synthesis by the units' own blocks too.
# Neither input is a prerequisite, so asking for the tables never starts a
# synthesis or a layout.
cell-count:
	@mkdir -p $(DOCS_BUILD)
	@for input in $(CELL_COUNT_NETLIST) $(CELL_COUNT_DEF) $(BD_LANE_VIEWS)/qr_lane.lef; do \
	  test -f $$input || { echo "FAIL cell count: no $$input"; exit 1; }; done
	python3 scripts/cell_count.py --netlist $(CELL_COUNT_NETLIST) --lef $(CELL_COUNT_LEFS) \
	  --output $(DOCS_BUILD)/cell_count_synth.rst
	python3 scripts/cell_count.py --netlist $(CELL_COUNT_NETLIST) --lef $(CELL_COUNT_LEFS) --depth 2 \
	  --output $(DOCS_BUILD)/cell_count_synth_blocks.rst > /dev/null
	python3 scripts/cell_count.py --def $(CELL_COUNT_DEF) --lef $(CELL_COUNT_LEFS) \
	  --output $(DOCS_BUILD)/cell_count_final.rst

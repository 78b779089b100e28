# Spare cells of the 1.1 GHz levels: the files of their step, their list and their check (make include)

SPARE_FILES := flow/spares/insert.tcl flow/spares/group.txt
SPARE_LEVELS := build/qr_lane_1100 build/bd_eval_1100

.PHONY: spares-1100 spares-check-1100 spares-fails

# spare list of each 1.1 GHz level, from its final DEF
spares-1100: $(addsuffix /spares.csv,$(SPARE_LEVELS))

$(addsuffix /spares.csv,$(SPARE_LEVELS)): %/spares.csv: %/final.def scripts/spare_list.py
	python3 scripts/spare_list.py $< --lef $(ASAP7_CELL_LEFS) --output $@

# every group whole, inputs tied, outputs open and tie nets clean
spares-check-1100:
	@status=0; for level in $(SPARE_LEVELS); do \
	  python3 scripts/spare_check.py $$level/final.def --lef $(ASAP7_CELL_LEFS) --group flow/spares/group.txt || status=1; \
	done; exit $$status

# The check must pass the whole group of the cases and refuse the same group
# with a spare resized, one removed, a hold buffer on a tie net and an output
# wired into the logic; the list must refuse a level without spares and a DEF
# cut short.
SPARE_CASES = $(CHECKS)/spares

spares-fails:
	@mkdir -p $(SPARE_CASES)
	python3 scripts/spare_check.py tests/cases/spares_whole.def --lef $(ASAP7_CELL_LEFS) --group flow/spares/group.txt
	python3 scripts/spare_check.py tests/cases/spares_broken.def --lef $(ASAP7_CELL_LEFS) --group flow/spares/group.txt \
	  > $(SPARE_CASES)/broken.log; test $$? -eq 1
	grep -q "^MISS spares: spare_case: spare_g0_and2_1 is AND2x4_ASAP7_75t_SL, not AND2x2_ASAP7_75t_SL$$" $(SPARE_CASES)/broken.log
	grep -q "^MISS spares: spare_case: spare_g0_or2_0 is missing$$" $(SPARE_CASES)/broken.log
	grep -q "^MISS spares: spare_case: tie net spare_g0_lo also reaches hold1/A$$" $(SPARE_CASES)/broken.log
	grep -q "^MISS spares: spare_case: spare_g0_nand2_0/Y is an output on logic_b, not open$$" $(SPARE_CASES)/broken.log
	test $$(grep -c "^MISS" $(SPARE_CASES)/broken.log) -eq 4
	python3 scripts/spare_list.py tests/cases/spares_none.def --lef $(ASAP7_CELL_LEFS) > $(SPARE_CASES)/none.log; test $$? -eq 1
	grep -q "^FAIL spare list: .* has no spare cells$$" $(SPARE_CASES)/none.log
	head -n 20 tests/cases/spares_whole.def > $(SPARE_CASES)/cut.def
	python3 scripts/spare_list.py $(SPARE_CASES)/cut.def --lef $(ASAP7_CELL_LEFS) > $(SPARE_CASES)/cut.log; test $$? -eq 2
	grep -q "^FAIL spare list: cannot read: .*cut short" $(SPARE_CASES)/cut.log
	@echo "the spare check refuses a resized, a removed and a wired spare and a hold buffer on a tie net; the spare list refuses a level without spares and a DEF cut short"

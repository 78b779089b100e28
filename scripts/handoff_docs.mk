# Pin plan of both levels from their final layouts (make include)

PIN_PLAN_LANE_DEF ?= build/qr_lane/final.def
PIN_PLAN_TOP_DEF ?= build/bd_eval/final.def
PIN_PLAN_TRIALS ?= build/handoff_trials/pin_plan

.PHONY: pin-plan pin-plan-fails

# The final DEFs are read as they stand: this target never starts a layout. A
# DEF older than its database would describe an earlier layout, so it is
# refused.
pin-plan:
	@for def in $(PIN_PLAN_LANE_DEF) $(PIN_PLAN_TOP_DEF); do \
	  test -f $$def || { echo "pin-plan: $$def is missing; make lane-gds and top-gds write the final DEFs"; exit 1; }; \
	  test ! $${def%.def}.odb -nt $$def || { echo "pin-plan: $$def is older than its database; make lane-gds or top-gds writes it again"; exit 1; }; \
	done
	python3 scripts/pin_plan.py --lane-def $(PIN_PLAN_LANE_DEF) --top-def $(PIN_PLAN_TOP_DEF) --out doc/pin_plan.rst

# The generator must refuse a lane pin without its placement, a coordinate it
# cannot read, and a top whose lane 2 is mirrored like lane 0, where the top's
# wiring no longer meets the computed pins.
pin-plan-fails:
	rm -rf $(PIN_PLAN_TRIALS) && mkdir -p $(PIN_PLAN_TRIALS)
	awk '/^    - ld_data\[5\] /{pin=1} pin && /FIXED/{pin=0; print "      ;"; next} {print}' $(PIN_PLAN_LANE_DEF) > $(PIN_PLAN_TRIALS)/unplaced.def
	python3 scripts/pin_plan.py --lane-def $(PIN_PLAN_TRIALS)/unplaced.def --top-def $(PIN_PLAN_TOP_DEF) \
	  --out $(PIN_PLAN_TRIALS)/unplaced.rst 2> $(PIN_PLAN_TRIALS)/unplaced.log; test $$? -eq 1
	grep -q "pin ld_data\[5\] has no placement" $(PIN_PLAN_TRIALS)/unplaced.log
	sed '/^    - res_valid /,/FIXED/s/FIXED ( \([0-9]*\) /FIXED ( \1x /' $(PIN_PLAN_LANE_DEF) > $(PIN_PLAN_TRIALS)/unreadable.def
	python3 scripts/pin_plan.py --lane-def $(PIN_PLAN_TRIALS)/unreadable.def --top-def $(PIN_PLAN_TOP_DEF) \
	  --out $(PIN_PLAN_TRIALS)/unreadable.rst 2> $(PIN_PLAN_TRIALS)/unreadable.log; test $$? -eq 1
	grep -q "pin res_valid: '[0-9]*x' is not a whole number" $(PIN_PLAN_TRIALS)/unreadable.log
	sed 's/^\(    - u_lane2 qr_lane + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/' $(PIN_PLAN_TOP_DEF) > $(PIN_PLAN_TRIALS)/turned.def
	python3 scripts/pin_plan.py --lane-def $(PIN_PLAN_LANE_DEF) --top-def $(PIN_PLAN_TRIALS)/turned.def \
	  --out $(PIN_PLAN_TRIALS)/turned.rst 2> $(PIN_PLAN_TRIALS)/turned.log; test $$? -eq 1
	grep -q "misses the computed pins of u_lane2 at 281 of 281 pins" $(PIN_PLAN_TRIALS)/turned.log
	test ! -e $(PIN_PLAN_TRIALS)/unplaced.rst -a ! -e $(PIN_PLAN_TRIALS)/unreadable.rst -a ! -e $(PIN_PLAN_TRIALS)/turned.rst
	@echo "the pin plan refuses an unplaced pin, an unreadable coordinate and a lane turned against the wiring"

# Equivalence of synthesized netlists with the RTL (make include, after flow.mk)

# whole level, as synthesized
# The netlist has no scan yet, so no port comes off. With two clocks the
# checker needs its glitch rule off; the sign-off's crossings check covers that.
# $(call prove_synth,top,sources,netlist,work folder,synthesis folder,clocks,macro liberty files,resets)
prove_synth = rm -rf $(4) && mkdir -p $(4)/in && cp $(3) $(4)/in/netlist.v && \
  $(GATESYN) ref --top $(1) $(foreach lib,$(SS_CELL_LIBS) $(realpath $(7)),--lib $(lib)) \
    -I rtl --findings $(4)/in/findings.txt -o $(4)/in/reference.v $(2) > $(4)/reference.log 2>&1 && \
  sed -e 's|@TOP@|$(1)|g' -e 's|@CLOCKS@|$(6)|g' -e 's|@RESET@|$(8)|g' -e 's|@STAGES@|$(realpath $(5))/stages|g' \
    -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SS_CELL_LIBS) $(realpath $(7))))|g' \
    -e 's|@THREADS@|$(NUM_CORES)|g' tools/eqcheck_synth_job.yaml > $(4)/job.yaml && \
  cd $$(realpath $(4)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; tail -5 eqcheck.log; exit $$status

# rate engine's 16 x 4 products
# Synthesis builds each product in radix-4 digits, whose middle bits the
# sign-off's RTL check leaves undecided. The cones are cut out of the netlist
# and proved bit by bit against the product as the RTL writes it.
# $(call prove_quarters,netlist,work folder)
prove_quarters = rm -rf $(2) && mkdir -p $(2)/in && \
  python3 tools/quarter_cones.py $(1) $(2)/in/netlist.v $(2)/quarter_cones.sv && \
  $(GATESYN) ref --top quarter_cones $(foreach lib,$(SS_CELL_LIBS),--lib $(lib)) \
    -o $(2)/in/reference.v $(2)/quarter_cones.sv > $(2)/reference.log 2>&1 && \
  sed -e 's|@TOP@|quarter_cones|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SS_CELL_LIBS)))|g' \
    -e 's|@THREADS@|$(NUM_CORES)|g' tools/eqcheck_cones_job.yaml > $(2)/job.yaml && \
  cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; tail -1 eqcheck.log; exit $$status

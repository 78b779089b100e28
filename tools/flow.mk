# Synthesis, layout and equivalence recipes (make include)

GATESYN ?= /usr/local/bin/gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= /usr/local/bin/eqcheck
FOUR_STATE_SIM ?= poppy sim
NUM_CORES ?= 6

# a four-state testbench run: file list, top module, plusargs
# $(call four_state_run,file list,top,plusargs)
four_state_run = $(FOUR_STATE_SIM) -f $(1) --top $(2) $(3)

# kit views at the slow corner, every threshold flavour, macros after the cells
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_NLDM = $(ASAP7_DIR)/lib/NLDM
ASAP7_TECH_LEF = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
ASAP7_CELL_LEFS = $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SS_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
macro_libs = $(foreach macro,$(1),$(ASAP7_NLDM)/$(macro).lib)
macro_lefs = $(foreach macro,$(1),$(ASAP7_DIR)/lef/$(macro).lef)

# Plain flops other than DFFHQN have no scan twin; latches, scan flops and
# clock gates come only from the RTL's wrappers.
SYNTH_DONT_USE = DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_LEAK_PRICE ?= 0.04

# synthesis of a level
# $(call synthesize,top,sources,sdc,output folder,macros)
synthesize = mkdir -p $(4) && \
  env SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
    SYNTH_LIBS="$(SS_CELL_LIBS)" SYNTH_MACRO_LIBS="$(call macro_libs,$(5))" \
    SYNTH_TECH_LEF=$(ASAP7_TECH_LEF) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
    SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_INCLUDE=rtl NUM_CORES=$(NUM_CORES) \
  $(GATESYN) --run-record $(4)/run.json tools/synth.tcl > $(4)/synth.log 2>&1 \
  || { tail -40 $(4)/synth.log; exit 1; }

# stock flow on the place-and-route tool, from the synthesized netlist
# $(call layout,config,work folder,netlist,targets)
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) FLOW_VARIANT=base \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(3)) NUM_CORES=$(NUM_CORES) \
  $(4)

# DEF of a saved stage
# $(call stage_def,odb,def)
stage_def = ODB_FILE=$(abspath $(1)) DEF_FILE=$(abspath $(2)) \
  $(LAYPNR) -exit -no_init -threads $(NUM_CORES) $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1 \
  || { tail -20 $(2).log; exit 1; }

# equivalence of a layout's netlist with the RTL
# The scan outputs are taken off both sides and scan_en is held low, because
# the chains exist only in the layout. The checker refuses paths through links
# and inputs in its own folder, so it runs in the real folder with inputs below.
# $(call prove,top,sources,odb,work folder,synthesis folder,clocks,macros,reset)
prove = rm -rf $(4) && mkdir -p $(4)/in && \
  ODB_FILE=$(abspath $(3)) NETLIST_FILE=$(abspath $(4))/in/netlist.v \
    $(LAYPNR) -exit -no_init -threads $(NUM_CORES) tools/eqcheck_netlist.tcl > $(4)/netlist.log 2>&1 && \
  $(GATESYN) ref --top $(1) $(foreach lib,$(SS_CELL_LIBS) $(call macro_libs,$(7)),--lib $(lib)) \
    -I rtl --remove-port scan_out --findings $(4)/in/findings.txt -o $(4)/in/reference.v $(2) \
    > $(4)/reference.log 2>&1 && \
  sed -e 's|@TOP@|$(1)|g' -e 's|@CLOCKS@|$(6)|g' -e 's|@RESET@|$(8)|g' -e 's|@STAGES@|$(realpath $(5))/stages|g' \
    -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SS_CELL_LIBS) $(call macro_libs,$(7))))|g' \
    -e 's|@THREADS@|$(NUM_CORES)|g' tools/eqcheck_job.yaml > $(4)/job.yaml && \
  cd $$(realpath $(4)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; tail -5 eqcheck.log; exit $$status
empty :=
space := $(empty) $(empty)
comma := ,

# checks of a placed level in the open tools, on its DEF
# $(call check_placed,script,def,sdc files,macros,judge endpoints)
check_placed = CHECK_DEF=$(2) CHECK_SDC="$(3)" CHECK_ENDPOINTS=$(if $(5),$(5),1) \
  CHECK_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(call macro_lefs,$(4))" \
  CHECK_LIBS="$(SS_CELL_LIBS) $(call macro_libs,$(4))" \
  openroad -exit -no_init -threads $(NUM_CORES) $(1)

# a layout-tool script on a saved stage, with the variables given
# $(call run_script,script,log,variables)
run_script = env $(3) $(LAYPNR) -exit -no_init -threads $(NUM_CORES) $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }

# Synthesis of the top level (make include)

# The lane stays an instance of its timing view: its Liberty comes after the
# SRAMs' and its RTL is left out of the sources.
# $(call synthesize_top,top,sources,sdc,output folder,macro liberty files)
synthesize_top = mkdir -p $(4) && \
  env SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
    SYNTH_LIBS="$(SS_CELL_LIBS)" SYNTH_MACRO_LIBS="$(5)" \
    SYNTH_TECH_LEF=$(ASAP7_TECH_LEF) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
    SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_INCLUDE=rtl NUM_CORES=$(BD_THREADS) \
  $(GATESYN) --run-record $(4)/run.json tools/synth.tcl > $(4)/synth.log 2>&1 \
  || { tail -40 $(4)/synth.log; exit 1; }

# stock flow on the place-and-route tool for the top, pinned to its own thread count
# Settings of the layout tool's own, which it keeps in the database, are read
# at the floorplan from BD_TOOL_SETTINGS; the tool's own commands that the
# flow's scripts use stand in procedures in BD_TOOL_HOOKS.
BD_TOOL_SETTINGS ?= $(abspath tools/bd_eval_settings.tcl)
BD_TOOL_HOOKS ?= $(abspath tools/bd_eval_hooks.tcl)
# $(call layout_top,config,work folder,netlist,targets,make variables)
layout_top = env BD_TOOL_SETTINGS=$(BD_TOOL_SETTINGS) BD_TOOL_HOOKS=$(BD_TOOL_HOOKS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) FLOW_VARIANT=base \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(3)) NUM_CORES=$(BD_THREADS) $(5) \
  $(4)

# DEF of a saved stage of the top
# $(call stage_def_top,odb,def)
stage_def_top = ODB_FILE=$(abspath $(1)) DEF_FILE=$(abspath $(2)) \
  $(LAYPNR) -exit -no_init -threads $(BD_THREADS) $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1 \
  || { tail -20 $(2).log; exit 1; }

# a tool script on a saved stage, with the variables given
# $(call run_script_top,script,log,variables)
run_script_top = env $(3) $(LAYPNR) -exit -no_init -threads $(BD_THREADS) $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }

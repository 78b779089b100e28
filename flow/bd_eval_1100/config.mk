# Layout settings of bd_eval's 1.1 GHz speed grade, read by the stock flow's Makefile

include $(dir $(lastword $(MAKEFILE_LIST)))../bd_eval/config.mk

# The hooks, outline, pins, grid and clock plan are the 1.0 GHz top's; the
# constraints run the core clock at 909 ps.
export SDC_FILE = $(BD_ROOT)/constraints/bd_eval_1100_func.sdc

# Layout settings of the QR lane's 1.1 GHz speed grade, read by the stock flow's Makefile

include $(dir $(lastword $(MAKEFILE_LIST)))../qr_lane/config.mk

# The hooks, outline, pins and grid are the 1.0 GHz lane's; the constraints run
# the core clock at 909 ps.
export SDC_FILE = $(LANE_ROOT)/constraints/qr_lane_1100_func.sdc
export LANE_SDC = $(SDC_FILE)

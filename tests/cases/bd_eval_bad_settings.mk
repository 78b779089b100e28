# Broken bd_eval layout settings for the floorplan check: channels of 14 um and signals up to M8
export BD_CORE_MARGIN = 2.16
export BD_CHANNEL_WIDTH = 14.0
export BD_ACCESS_GAP = 2.16
export BD_COLUMN_WIDTH = 24.3
export MACRO_ROWS_HALO_X = 0.54
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8

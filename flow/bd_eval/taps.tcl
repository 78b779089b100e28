# Rows around the macros, endcaps and well taps

# Rows stop 0.54 um short of every macro. The channels are only 8.6 um wide,
# so the stock 2 um halo would take a quarter of each. Row pieces under 3 um,
# as in the 2 um access gaps beside the outer stores, are dropped.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 3.0

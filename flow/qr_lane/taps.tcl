# Taps and endcaps

# The kit allows 30 um from a cell to its tap; taps every 25 um in alternate
# rows keep each cell within reach along both wells. Rows are cut round the
# register files by the halo, which also keeps cells off their pin edges.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

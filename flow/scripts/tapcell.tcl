# Taps every 25 um along each row and at both ends; rows are cut around the
# macros with their halo, and the macros sit flush with the core edges, so no
# short row is left without a tap.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

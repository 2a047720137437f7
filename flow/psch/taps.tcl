# taps and end caps

# Every row segment, however short beside a macro, starts and ends with a tap, and taps inside a row
# stand at most 25 um apart, so no cell is more than 30 um from one along either well.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

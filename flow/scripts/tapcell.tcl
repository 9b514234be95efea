# rows are cut inside the macro halo, so no cell sits between a macro and its grid
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# taps every 25 um keep each cell within 12.5 um of a tap, against the rule of 30 um;
# the endcaps also tap the short rows beside the macros
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

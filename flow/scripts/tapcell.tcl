# Taps and end caps
# Rows shorter than 14 um (the gaps between back-to-back SRAMs, slivers at the core edge) are
# removed rather than tapped, so that no cell can land out of a tap's reach.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14

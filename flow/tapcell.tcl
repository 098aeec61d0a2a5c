# Rows within the keep-out of a macro are cut before the taps go in, so no
# cell can be placed in a halo. Taps every 25 um leave every cell within
# the kit's 30 um, also in the short rows of the bank channels.
set tap_master TAPCELL_ASAP7_75t_L
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Tap and end cells every 25 um, with rows cut 2 um around each macro. Row
# pieces too short for a tap are dropped, so no cell can land beyond reach.
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

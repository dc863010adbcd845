# Row areas under 14 um between macros would get no tap within reach, so they are dropped. The channels of the plan
# are either 18 um wide, which leaves 14 um of rows inside the 2 um halos, or blocked for placement.
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_height 13.9

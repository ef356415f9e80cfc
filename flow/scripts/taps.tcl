read_db $::env(FLOW_DIR)/2_3_pins.odb

# The kit allows 30 um from any cell to a tap along each well. Taps every
# 25 um in alternate rows keep every cell within that.
tapcell -distance $::env(TAP_DISTANCE_UM) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO_UM) \
    -halo_width_y $::env(MACRO_HALO_UM)

write_db $::env(FLOW_DIR)/2_4_taps.odb

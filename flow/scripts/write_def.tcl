read_db $::env(FLOW_DIR)/$::env(IMAGE_STAGE).odb
write_def $::env(FLOW_DIR)/$::env(IMAGE_STAGE).def

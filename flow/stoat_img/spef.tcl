# Stoat-IMG extraction of a routed stage
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/stoat_img/setup.tcl
source $::env(FLOW_DIR)/stoat_img/extract.tcl

open_stage $::env(EXTRACT_STAGE)
extract_corners $::env(EXTRACT_STAGE)

# ce_slice placement

set design_input $::env(BUILD_DIR)/pdn.odb
source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/common/place.tcl

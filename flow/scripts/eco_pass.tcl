# Next pass of the ECO

# Load the last pass's result and run the ECO on it
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_BASE) 5_route.sdc
source $::env(PFE_FLOW_SCRIPTS)/eco.tcl

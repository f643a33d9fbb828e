# Probe 63 (runs/16): step the don't-touch delay cells in front of the chain heads for shift hold, on an
# ECO database with its extraction, using chain_head_hold from flow/eco.tcl.
# Run: BUILD_DIR=<folder with eco.odb, eco_slow.spef, eco_fast.spef> FLOW_DIR=flow FLOW_SDC=flow/sdc/flow.sdc
#      NUM_CORES=1 openroad -exit -no_init -threads 1 runs/probes/probe63_chain_head.tcl
source [file dirname [info script]]/eco_session.tcl
# chain_head_hold is taken from flow/eco.tcl as it stands.
eco_sections {"# CHAIN HEADS IN SHIFT" "# REPAIR\n"}
shift_hold_constraints
report_checks -path_delay min -group_path_count 4 -endpoint_path_count 1 -format end -digits 4
chain_head_hold 0.05 0.3
report_checks -path_delay min -group_path_count 4 -endpoint_path_count 1 -format end -digits 4

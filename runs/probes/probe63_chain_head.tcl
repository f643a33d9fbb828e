# Probe 63 (runs/16): step the don't-touch delay cells in front of the chain heads for shift hold, on an
# ECO database with its extraction, using chain_head_hold from flow/eco.tcl.
# Run: BUILD_DIR=<folder with eco.odb, eco_slow.spef, eco_fast.spef> FLOW_DIR=flow FLOW_SDC=flow/sdc/flow.sdc
#      NUM_CORES=1 openroad -exit -no_init -threads 1 runs/probes/probe63_chain_head.tcl
source $::env(FLOW_DIR)/setup.tcl
load_stage eco
set ::clock_tree_built 1
source $flow_sdc
foreach corner $::corners { read_spef -corner $corner $::build/eco_$corner.spef }
# chain_head_hold is taken from flow/eco.tcl as it stands.
set handle [open $::env(FLOW_DIR)/eco.tcl]
set text [read $handle]
close $handle
set first [string first "# CHAIN HEADS IN SHIFT" $text]
set last [string first "# REPAIR\n" $text $first]
if {$first < 0 || $last < $first} { error "no chain_head_hold section in flow/eco.tcl" }
eval [string range $text $first [expr {$last - 1}]]
shift_hold_constraints
report_checks -path_delay min -group_path_count 4 -endpoint_path_count 1 -format end -digits 4
chain_head_hold 0.05 0.3
report_checks -path_delay min -group_path_count 4 -endpoint_path_count 1 -format end -digits 4

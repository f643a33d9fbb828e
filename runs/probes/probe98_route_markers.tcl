# Probe 98 (runs/24): the first detailed route of a global-routed database as flow/route.tcl
# runs it, with the router's markers written after every round, to find where the slow
# rounds work.
# Run: DESIGN_TOP=casarca BUILD_DIR=<build>/casarca FLOW_DIR=flow FLOW_SDC=flow/sdc/flow.sdc NUM_CORES=6 \
#      OUT=<folder> ROUNDS=<n> openroad -exit -no_init -threads 6 runs/probes/probe98_route_markers.tcl
source $::env(FLOW_DIR)/setup.tcl
load_stage grt
set ::clock_tree_built 1
source $flow_sdc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
detailed_route -output_drc $::env(OUT)/markers.rpt -drc_report_iter_step 1 -verbose 1 -droute_end_iter $::env(ROUNDS)

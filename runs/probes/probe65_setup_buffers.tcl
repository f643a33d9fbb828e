# Probe 65 (runs/17): the gates and nets that the first ECO pass buffers, chosen on an ECO database
# with its extraction, using size_for_limits, heavy_net_round and setup_buffer_round from flow/eco.tcl.
# Run: BUILD_DIR=<folder with eco.odb, eco_slow.spef, eco_fast.spef> FLOW_DIR=flow FLOW_SDC=flow/sdc/flow.sdc
#      NUM_CORES=4 openroad -exit -no_init -threads 4 runs/probes/probe65_setup_buffers.tcl
source [file dirname [info script]]/eco_session.tcl
eco_sections {"# DRIVE STRENGTH" "# CLOCK PIN SLEW" "# WEAK DRIVERS ON SETUP PATHS" "# HOLD BESIDE THE ENDPOINT"}
report_worst_slack -max -digits 3
remove_fillers
global_route -start_incremental
set_max_capacitance 0.45 [current_design]
size_for_limits 4
set_max_capacitance 0.5 [current_design]
heavy_net_round 0.45 sg13g2_buf_16
setup_buffer_round 0.05
report_worst_slack -max -digits 3

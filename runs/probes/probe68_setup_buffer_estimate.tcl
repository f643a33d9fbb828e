# Probe 68 (runs/17): setup before and after the first ECO pass's setup buffers and repeater, both read on
# estimated parasitics (ESTIMATE=placement or global_routing), on an ECO database. An estimate: the
# buffers' nets have no extracted wires until a routed pass. With global_routing and ROUNDS=1 the
# read lost the wires of nets that the rounds did not touch (runs/17), so only placement is used.
# Run: ROUNDS=1 (or 0) ESTIMATE=placement BUILD_DIR=<folder with eco.odb, eco_slow.spef, eco_fast.spef> FLOW_DIR=flow FLOW_SDC=flow/sdc/flow.sdc
#      NUM_CORES=4 openroad -exit -no_init -threads 4 runs/probes/probe68_setup_buffer_estimate.tcl
source [file dirname [info script]]/eco_session.tcl
eco_sections {"# DRIVE STRENGTH" "# CLOCK PIN SLEW" "# WEAK DRIVERS ON SETUP PATHS" "# HOLD BESIDE THE ENDPOINT"}
# The rounds choose on the extraction, as in the flow; a session estimating from
# global routes stops on a floating point exception in insert_buffer. ROUNDS=0
# gives the same read without them.
remove_fillers
global_route -start_incremental
if {$::env(ROUNDS)} {
    heavy_net_round 0.45 sg13g2_buf_16
    setup_buffer_round 0.05
}
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -$::env(ESTIMATE)
puts "== rounds $::env(ROUNDS), $::env(ESTIMATE)"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -fields {cap slew} -digits 3
report_checks -path_delay max -corner slow -group_path_count 8 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -corner slow -to {u_core.u_lookup.result_gen_fifo[0][2]$_DFFE_PP_/D} -fields {cap slew} -digits 3
report_check_types -max_capacitance -violators -digits 3

# Probe 56 (runs/16): hold paths to the restorer template 1 macro's write data and a restorer scan input,
# clock expanded, fast corner alone.
# Run: DB=<odb> SPEF=<fast-corner SPEF from timing_read.tcl> FLOW_CORNERS=fast FLOW_DIR=flow BUILD_DIR=<scratch>
#      FLOW_SDC=flow/sdc/flow.sdc NUM_CORES=1 openroad -exit -no_init -threads 1 runs/probes/probe56_hold_clock.tcl
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/sdc/func.sdc
read_spef -corner fast $::env(SPEF)
report_checks -path_delay min -to u_core.u_restorer.u_rst_tmpl1.u_macro/A_DIN[60] -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -to u_core.u_restorer.u_rst_tmpl0.read_data[31]\$_DFF_P_/SCD -format full_clock_expanded -fields {slew cap fanout} -digits 3

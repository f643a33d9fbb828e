# Timing read of a routed database as the sign-off reads it: func mode, the kit's
# extraction rules, capacitance scaled by 1.12 for the slow and 0.88 for the fast
# corner (trials 42 and 45, runs/14).
# Run: DB=<odb> OUT=<folder> FLOW_DIR=flow BUILD_DIR=<build>/casarca FLOW_SDC=flow/sdc/flow.sdc NUM_CORES=4 \
#      openroad -exit -no_init -threads 4 runs/probes/timing_read.tcl
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/sdc/func.sdc
source $::platform/setRC.tcl
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $rules
set out $::env(OUT)
write_spef $out/an.spef
set handle [open $out/an.spef]; set text [read $handle]; close $handle
foreach {corner scale} {slow 1.12 fast 0.88} {
    set h [open $out/an_$corner.spef w]
    puts -nonewline $h [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $h
    read_spef -corner $corner $out/an_$corner.spef
}
puts "== setup slow"
report_worst_slack -max -digits 3
report_tns -digits 3
puts "== hold fast"
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -corner fast -group_path_count 12 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
puts "== limits"
report_check_types -max_slew -max_capacitance -violators -digits 3

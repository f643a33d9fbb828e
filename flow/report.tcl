source $::env(FLOW_DIR)/setup.tcl
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
read_db $build/$stage.odb
source $::env(FLOW_DIR)/rc.tcl
if {$stage ni {floorplan global_place place}} { set ::clock_tree_built 1 }
source $::env(FLOW_DIR)/sdc/$mode.sdc
estimate_parasitics -placement

# One corner is loaded: setup is reported at the slow one, hold at the fast one.
set corner [lindex $corners 0]
set check [expr {$corner eq "slow" ? "max" : "min"}]
set out $build/${stage}_${mode}_$corner.rpt

# SUMMARY
puts "$stage $mode $corner: worst [format %.3f [sta::worst_slack -$check]] total [format %.3f [sta::total_negative_slack -$check]]"

# PATHS
report_checks -path_delay $check -group_path_count 3 -endpoint_path_count 1 -format end -digits 3 > $out
report_checks -path_delay $check -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $out
if {$mode eq "tap" && $check eq "max"} {
    report_checks -path_delay max -to [get_ports tdo] -format full_clock_expanded -digits 3 >> $out
}

# CLOCKS
# Insertion from the clock pins and skew at this corner, with the derates taken off so
# that early and late arrivals compare.
if {$stage ni {floorplan global_place place}} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    report_clock_latency -digits 3 >> $out
}

# Probe 75 (runs/19): does the ECO round's incremental global route, started on a
# routed database read from disk, count the first route's guides as usage? With the
# round's layers and strap blockages, as flow/eco.tcl sets them, the router's usage
# table is printed (a) by an incremental route after one register moved and (b) by a
# route from scratch in the same session and (c) by an incremental route after (b).
# A usage in (a) far below (b) and (c)
# means that the round's incremental route sees the loaded routes' tracks as free.
# (The routing congestion map was tried first; it holds no data without the GUI.)
# FLOW_DIR is the flow of 2679189, whose eco.tcl still widens the strap blockages.
# Run: [STAGE=grt] BUILD_DIR=<folder with route.odb, views> OUT=<folder> FLOW_DIR=<2679189>/flow
#      FLOW_SDC=<2679189>/flow/sdc/flow.sdc NUM_CORES=4 openroad -exit -no_init -threads 4 \
#      runs/probes/probe75_gap_usage.tcl
source $::env(FLOW_DIR)/setup.tcl
set out $::env(OUT)
file mkdir $out
load_stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "route"}]
set block [ord::get_db_block]
set handle [open $::env(FLOW_DIR)/eco.tcl]
set text [read $handle]
close $handle
# The round's layer range and adjustments, and its strap blockages, as flow/eco.tcl has them.
set first [string first "set_routing_layers -signal" $text]
set last [string first "# DRIVE STRENGTH" $text $first]
eval [string range $text $first [expr {$last - 1}]]
set first [string first "proc widen_blockages" $text]
set last [string first "timed \"repair\"" $text $first]
if {$first < 0 || $last < 0} { error "FLOW_DIR's eco.tcl has no widen_blockages section (the probe reads 2679189's)" }
eval [string range $text $first [expr {$last - 1}]]
puts "probe75: [llength $strap_blockages] strap blockages"
# One register moved by 10 um makes its nets dirty, so that the router runs.
proc nudge {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + 10000}] $y
            puts "probe75: moved [$inst getName]"
            return
        }
    }
}
global_route -start_incremental
nudge
global_route -end_incremental -allow_congestion -verbose
puts "probe75: above, the usage table of the incremental route; below, the route from scratch"
global_route -allow_congestion -verbose -congestion_report_file $out/congestion_scratch.rpt
# (c) The same after that route, in the same session.
global_route -start_incremental
nudge
global_route -end_incremental -allow_congestion -verbose
puts "probe75: above, the usage table of an incremental route after the route from scratch"

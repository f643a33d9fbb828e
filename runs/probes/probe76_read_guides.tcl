# Probe 76 (runs/19): does `read_guides` give the incremental global route the
# usage of routes loaded from disk, which `global_route -start_incremental` on a
# database read from disk does not (probe 75)? The first session (GUIDES absent)
# writes the database's guides to a file; the second reads them back with
# read_guides before an incremental route after one register moved, whose usage
# table is then compared with probe 75's.
# FLOW_DIR is the flow of 2679189, whose eco.tcl still widens the strap blockages.
# Run: [GUIDES=<file>] STAGE=grt BUILD_DIR=<folder> OUT=<folder> FLOW_DIR=<2679189>/flow
#      FLOW_SDC=<2679189>/flow/sdc/flow.sdc NUM_CORES=4 openroad -exit -no_init -threads 4 \
#      runs/probes/probe76_read_guides.tcl
source $::env(FLOW_DIR)/setup.tcl
set out $::env(OUT)
file mkdir $out
load_stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "route"}]
set block [ord::get_db_block]
set handle [open $::env(FLOW_DIR)/eco.tcl]
set text [read $handle]
close $handle
set first [string first "set_routing_layers -signal" $text]
set last [string first "# DRIVE STRENGTH" $text $first]
eval [string range $text $first [expr {$last - 1}]]
set first [string first "proc widen_blockages" $text]
set last [string first "timed \"repair\"" $text $first]
if {$first < 0 || $last < 0} { error "FLOW_DIR's eco.tcl has no widen_blockages section (the probe reads 2679189's)" }
eval [string range $text $first [expr {$last - 1}]]
if {![info exists ::env(GUIDES)]} {
    global_route -start_incremental
    global_route -end_incremental -allow_congestion
    write_guides $out/route.guide
    puts "probe76: wrote $out/route.guide"
} else {
    read_guides $::env(GUIDES)
    global_route -start_incremental
    # One register moved by 10 um makes its nets dirty, so that the router runs
    # (probe 75: with no net changed the table tells nothing).
    foreach inst [$block getInsts] {
        if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + 10000}] $y
            puts "probe76: moved [$inst getName]"
            break
        }
    }
    global_route -end_incremental -allow_congestion -verbose
    puts "probe76: above, the usage table of an incremental route after read_guides"
}

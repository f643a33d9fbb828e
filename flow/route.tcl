source $::env(FLOW_DIR)/setup.tcl
load_stage grt
set ::clock_tree_built 1
source $flow_sdc

if {![grt::have_routes]} { error "grt.odb holds no global routes" }

# DETAILED ROUTE
# The router takes its layers from the session, not from the database. Four rounds
# took 20 minutes and left 33 markers, and after the antenna round 14 of them stood.
# Ten rounds then left one TopMetal1 short in the release run (run 27), with the
# count falling from 96 to 7 to 1 over its last two rounds, each a few seconds long.
# The router stops by itself once no marker is left, so the limit is 30 rounds.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set route_args [list -verbose 1 -droute_end_iter 30]
timed "detailed route" {
    detailed_route -output_drc $build/route_drc.rpt {*}$route_args
}

# ANTENNAS
# One more round of diodes if the routed wires still break the rule. Fill is taken
# out for it, since the diodes need free sites. Each round reruns the router, so a
# second miss stops the stage instead.
timed "antenna check" {
    set antenna_nets [check_antennas -report_file $build/route_antennas.rpt]
}
if {$antenna_nets} {
    timed "antenna repair and reroute" {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        detailed_route -output_drc $build/route_drc.rpt {*}$route_args
        set antenna_nets [check_antennas -report_file $build/route_antennas.rpt]
    }
}

# RESULT
# A route that is not clean still goes on to the GDS, where sign-off's drc and
# antenna checks fail on what is left, so every run gives the whole picture.
set violations [drt::detailed_route_num_drvs]
set routed [design_is_routed]
puts "detailed route: $violations violations, $antenna_nets antenna nets, [expr {$routed ? "every net routed" : "nets left open"}]"
write_db $build/route.odb

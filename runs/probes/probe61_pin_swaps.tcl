# Probe 61 (runs/16): do sizing and pin swaps in the ECO round's setup repair keep the extracted wires of
# the nets on the failing paths? Prints each such net whose wire capacitance changed, and the worst slack
# before and after. PIN_SWAP=0 adds -skip_pin_swap.
# Run: DB=<odb> SPEF_DIR=<folder with eco_slow.spef and eco_fast.spef> [PIN_SWAP=0] FLOW_DIR=flow BUILD_DIR=<scratch>
#      FLOW_SDC=flow/sdc/flow.sdc NUM_CORES=4 openroad -exit -no_init -threads 4 runs/probes/probe61_pin_swaps.tcl
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(DB)
set ::clock_tree_built 1
source $flow_sdc
source $::env(FLOW_DIR)/rc.tcl
foreach corner $::corners { read_spef -corner $corner $::env(SPEF_DIR)/eco_$corner.spef }
proc path_nets {} {
    set nets {}
    foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
        foreach p [get_property $path points] {
            set pin [get_property $p pin]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                lappend nets [get_full_name [get_nets -of_objects $pin]]
            }
        }
    }
    return [lsort -unique $nets]
}
proc wire_caps {nets} {
    set caps [dict create]
    foreach net $nets {
        with_output_to_variable text { report_net -corner slow -digits 4 $net }
        if {[regexp {Wire capacitance: ([-0-9.e]+)} $text -> c]} { dict set caps $net $c } else { dict set caps $net none }
    }
    return $caps
}
set nets [path_nets]
set before [wire_caps $nets]
set_dont_use $::dont_use
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
remove_fillers
global_route -start_incremental
report_worst_slack -max -digits 3
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal {*}[expr {[info exists ::env(PIN_SWAP)] && $::env(PIN_SWAP) eq "0" ? "-skip_pin_swap" : ""}]
report_worst_slack -max -digits 3
set after [wire_caps $nets]
set changed 0
dict for {net c} $before {
    set a [dict get $after $net]
    if {$a ne $c} { puts "CHANGED $net wire $c -> $a"; incr changed }
}
puts "nets on failing paths: [llength $nets], wire capacitance changed on $changed"
set now [path_nets]
foreach net $now {
    if {[lsearch $nets $net] < 0} { puts "NEW on failing paths: $net" }
}

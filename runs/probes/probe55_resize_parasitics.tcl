# Probe 55 (runs/16): does resizing a cell drop its nets' extracted parasitics in the ECO session?
# Run: DB=<route.odb> SPEF_DIR=<folder with the ECO round's eco_slow.spef and eco_fast.spef> FLOW_DIR=flow BUILD_DIR=<scratch>
#      FLOW_SDC=flow/sdc/flow.sdc NUM_CORES=1 openroad -exit -no_init -threads 1 runs/probes/probe55_resize_parasitics.tcl
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(DB)
set ::clock_tree_built 1
source $flow_sdc
source $::env(FLOW_DIR)/rc.tcl
foreach corner $::corners { read_spef -corner $corner $::env(SPEF_DIR)/eco_$corner.spef }
report_worst_slack -max -digits 3
set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
set cells {}
foreach p [get_property $path points] {
    set pin [get_property $p pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        lappend cells [list [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]]
    }
}
report_checks -path_delay max -fields {slew cap} -digits 3
foreach entry $cells {
    lassign $entry cell pin
    set net [get_nets -of_objects [get_pins $pin]]
    puts "NET [get_full_name $net]"; report_net -corner slow -digits 4 [get_full_name $net]
}
# resize the cells along the path one size up where possible
set done 0
foreach entry $cells {
    lassign $entry cell pin
    set master [get_property [get_cells $cell] ref_name]
    if {[regexp {^(sg13g2_.*_)([0-9]+)$} $master -> base size]} {
        foreach s {2 4 8} {
            if {$s > $size && [llength [get_lib_cells -quiet */$base$s]]} {
                replace_cell [get_cells $cell] $base$s
                puts "RESIZED $cell $master -> $base$s"
                incr done
                break
            }
        }
    }
    if {$done >= 2} break
}
foreach entry $cells {
    lassign $entry cell pin
    set net [get_nets -of_objects [get_pins $pin]]
    puts "NET after [get_full_name $net]"; report_net -corner slow -digits 4 [get_full_name $net]
}
report_checks -path_delay max -fields {slew cap} -digits 3
report_worst_slack -max -digits 3

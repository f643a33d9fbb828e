# Session set-up shared by probes 63, 65 and 68: an ECO database with its extraction at both corners, and
# eco_sections, which evaluates sections of flow/eco.tcl as it stands, each from its heading to the next one given.
source $::env(FLOW_DIR)/setup.tcl
load_stage eco
set ::clock_tree_built 1
source $flow_sdc
foreach corner $::corners { read_spef -corner $corner $::build/eco_$corner.spef }

proc eco_sections {headings} {
    set handle [open $::env(FLOW_DIR)/eco.tcl]
    set text [read $handle]
    close $handle
    foreach {from to} $headings {
        set first [string first $from $text]
        set last [string first $to $text $first]
        if {$first < 0 || $last < $first} { error "no section '$from' in flow/eco.tcl" }
        uplevel #0 [string range $text $first [expr {$last - 1}]]
    }
}

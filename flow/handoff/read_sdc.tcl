source [file join [file dirname [info script]] corners.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)
set top $::env(DESIGN_TOP)
set out $::env(HANDOFF_DIR)

# The pad Liberty states some arcs from its output pins, which the timer skips.
suppress_msg 1212

# Bond pads, corners and pad fillers are physical cells with no Liberty view.
suppress_msg 198

foreach library [corner_libraries $corner] { read_liberty $library }

# Every SDC command must find its objects: a warning while the netlist, SPEF or SDC
# is read fails the read.
sta::redirect_string_begin
set failed [catch {
    read_verilog $out/$top.v
    link_design $top
    read_spef $out/${top}_$corner.spef
    read_sdc -echo $out/${top}_$mode.sdc
} message]
set messages [sta::redirect_string_end]
puts $messages
if {$failed} { error $message }
set warnings [regexp -all -line {^Warning} $messages]
if {$warnings} { error "$mode $corner: $warnings warnings while the views were read" }

set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[llength $clocks] < 4} { error "$mode: [llength $clocks] clocks" }

# Drivers left without parasitics may only be ports, pad pins on the ports' nets and
# the tree's dummy loads, whose outputs are open.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
set stray {}
foreach line [split $unannotated \n] {
    set name [lindex $line 0]
    if {$name eq "" || $name eq "Found" || [regexp {^(u_pad_\w+/pad|clkload\d+/[XY]|\w+(\[\d+\])?)$} $name]} continue
    lappend stray $name
}
if {[llength $stray]} { error "$mode $corner: [llength $stray] drivers without parasitics, first [lrange $stray 0 4]" }
puts "read_sdc $mode $corner: clocks $clocks"
puts [format "read_sdc %s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

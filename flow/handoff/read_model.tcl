set corner $::env(CORNER)
set top $::env(DESIGN_TOP)
set out $::env(HANDOFF_DIR)
set failures 0

proc check {passed text} {
    puts "[expr {$passed ? "PASS" : "FAIL"}]  $text"
    if {!$passed} { incr ::failures }
}

# INTERFACE PINS
# Every pin of the Ports table, with buses expanded, plus the four supplies.
set handle [open $::env(INTERFACE_DOC)]
set text [read $handle]
close $handle
if {![regexp {\nPorts\n=+\n(.*?)\nPort timing\n} $text -> table]} { error "no Ports table in $::env(INTERFACE_DOC)" }
set expected {IOVDD IOVSS VDD VSS}
foreach line [split $table \n] {
    if {![regexp {^\s+\* - (``.*)$} $line -> cell]} continue
    foreach {- name msb lsb} [regexp -all -inline {``(\w+)(?:\[(\d+):(\d+)\])?``} $cell] {
        if {$msb eq ""} {
            lappend expected $name
        } else {
            for {set bit $lsb} {$bit <= $msb} {incr bit} { lappend expected "$name\[$bit\]" }
        }
    }
}
set expected [lsort $expected]

# MODEL
read_liberty $out/${top}_$corner.lib
set cell [get_lib_cells ${top}_$corner/$top]
check [expr {[llength $cell] == 1}] "model cell $top in library ${top}_$corner"
set pins {}
foreach pin [get_lib_pins ${top}_$corner/$top/*] {
    set bits [get_lib_pins -quiet ${top}_$corner/$top/[get_name $pin]\[*\]]
    if {[llength $bits]} {
        lappend pins {*}[lmap bit $bits {get_name $bit}]
    } else {
        lappend pins [get_name $pin]
    }
}
set pins [lsort -unique $pins]
check [expr {$pins eq $expected}] "model pins [llength $pins], interface pins [llength $expected][expr {$pins eq $expected ? "" : ", differ"}]"

# A board netlist around the model, timed with the clocks of the functional mode. A
# warning while it is linked fails the read.
set widths {}
foreach pin $expected {
    regexp {^(\w+)(?:\[(\d+)\])?$} $pin -> name bit
    dict set widths $name [expr {$bit eq "" ? 0 : max($bit + 1, [expr {[dict exists $widths $name] ? [dict get $widths $name] : 0}])}]
}
set netlist [file join $out logs board_$corner.v]
set handle [open $netlist w]
puts $handle "module board ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
    set pin [expr {$width ? "$name\[0\]" : $name}]
    set direction [get_property [get_lib_pins ${top}_$corner/$top/$pin] direction]
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $handle "  [dict get {input input output output bidirect inout tristate output internal inout} $direction] $range$name;"
}
puts $handle "  $top chip ([join [lmap name [dict keys $widths] {string cat .$name ($name)}] {, }]);"
puts $handle "endmodule"
close $handle
sta::redirect_string_begin
set failed [catch {
    read_verilog $netlist
    link_design board
} message]
set messages [sta::redirect_string_end]
puts $messages
check [expr {!$failed && ![regexp -line {^Warning} $messages]}] "board netlist links the model[expr {$failed ? ": $message" : ""}]"

create_clock -name clk_core -period 7.5 [get_ports clk]
create_clock -name clk_sw -period 10 [get_ports sw_rx_clk]
create_clock -name clk_rd -period 10 [get_ports rd_rx_clk]
create_clock -name clk_tck -period 40 [get_ports tck]
foreach {pattern clock} {sw_* clk_sw rd_* clk_rd {tms tdi trst_n tdo} clk_tck {spi_* rst_n} clk_core} {
    set ports [get_ports -quiet $pattern]
    foreach port $ports {
        if {[get_name $port] in {sw_rx_clk rd_rx_clk} || [string match IOV* [get_name $port]]} continue
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock $clock $port
        } else {
            set_output_delay 0 -clock $clock $port
        }
    }
}
set_load 8.0 [all_outputs]
set paths [find_timing_paths -path_delay min_max -group_path_count 1000]
check [expr {[llength $paths] > 0}] "model gives [llength $paths] timed paths through the board netlist"
report_wns
report_worst_slack -min

if {$failures} {
    puts "read_model $corner: $failures checks fail"
    exit 1
}
puts "read_model $corner: the model reads back"

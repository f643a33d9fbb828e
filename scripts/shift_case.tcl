set root [file normalize [file join [file dirname [info script]] ..]]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [file join $root flow sdc shift.sdc]}]
set report_path [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : [file join $root build checks shift_case.txt]}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set lines {}
set failures 0

proc note {text} { lappend ::lines $text }

# Only the first 20 failures are listed, to keep the report short.
proc fail {text} {
    incr ::failures
    if {$::failures <= 20} {
        lappend ::lines "FAIL  $text"
    } elseif {$::failures == 21} {
        lappend ::lines "FAIL  further failures not listed"
    }
}

proc finish {} {
    if {$::failures} {
        note "shift_case: $::failures failures"
    } else {
        note "shift_case: every named D pin has SCE at constant 1"
    }
    file mkdir [file dirname $::report_path]
    set channel [open $::report_path w]
    puts $channel [join $::lines \n]
    close $channel
    puts [join $::lines \n]
    exit [expr {$::failures ? 1 : 0}]
}

# INPUTS
if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
    fail "cannot run: set DB to a readable database"
    finish
}
if {![file readable $sdc]} {
    fail "cannot run: $sdc is not readable"
    finish
}
note "database  $::env(DB)"
note "constraints  $sdc"

# NETLIST AND LIBERTY
# Case analysis is logic alone, so the typical views serve.
set macros {}
if {[catch {
    read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    read_db $::env(DB)
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} { dict set macros [$master getName] 1 }
    }
    foreach master [dict keys $macros] {
        set found [glob -nocomplain $platform/lib/${master}_typ_1p20V_25C.lib $sram_kit/lib/${master}_typ_1p20V_25C.lib]
        if {![llength $found]} { error "no Liberty for $master" }
        read_liberty [lindex $found 0]
    }
} message]} {
    fail "cannot load the design: $message"
    finish
}

# EXCEPTIONS AS READ
# Every set_false_path call is recorded on its way to the timer, so the pins are the
# ones the constraints name, however the file finds them. The timer parses the text of
# each calling frame as a list to find the SDC line, so the call must not use {*}.
set calls {}
rename set_false_path timer_set_false_path
proc set_false_path {args} {
    lappend ::calls $args
    eval [linsert $args 0 timer_set_false_path]
}
if {[catch {source $sdc} message]} {
    fail "cannot read the constraints: $message"
    finish
}

set register_clocks {}
foreach pin [all_registers -clock_pins] { dict set register_clocks [get_full_name $pin] 1 }
set named {}
foreach call $calls {
    set index [lsearch -exact $call -to]
    if {$index < 0} continue
    set targets [lindex $call [expr {$index + 1}]]
    set call [lreplace $call $index [expr {$index + 1}]]
    set from [lsearch -exact $call -from]
    if {$from >= 0} {
        foreach source [lindex $call [expr {$from + 1}]] {
            if {[catch {get_full_name $source} source_name] || ![dict exists $register_clocks $source_name]} {
                fail "set_false_path -from names $source, which is not a register clock pin"
                break
            }
        }
        set call [lreplace $call $from [expr {$from + 1}]]
    }
    set options [lsort $call]
    if {$options ne "-hold"} {
        fail "set_false_path $options -to ... is not a hold-only exception to pins"
    }
    foreach target $targets {
        if {[catch {get_full_name $target}]} {
            fail "set_false_path -to names $target, which is not a pin"
        } else {
            lappend named $target
        }
    }
}
if {![llength $named]} {
    fail "no set_false_path -hold -to names a pin"
    finish
}

# SCE OF EACH NAMED FLOP
# pin_sim_logic_value gives the value that report_constant prints, after the case
# analysis has been propagated through the netlist.
set held 0
set modules {}
foreach pin $named {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[get_property $pin lib_pin_name] ne "D"} {
        fail "$name is not a D pin ($master)"
        continue
    }
    set enable [get_pins -of_objects $cell -filter "lib_pin_name==SCE"]
    if {![llength $enable]} {
        fail "$name belongs to $master, which has no SCE"
        continue
    }
    set value [sta::pin_sim_logic_value $enable]
    if {$value ne "1"} {
        fail "$name has SCE at $value, not constant 1"
        continue
    }
    incr held
    set path [split [get_full_name $cell] .]
    dict incr modules [join [lrange $path 0 [expr {min(1, [llength $path] - 2)}]] .]
}

# SUMMARY
set scan_flops 0
foreach enable [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name==SCE"] {
    if {[sta::pin_sim_logic_value $enable] eq "1"} { incr scan_flops }
}
note "D pins named  [llength $named]"
note "named D pins with SCE at constant 1  $held"
note "edge-triggered registers with SCE at constant 1  $scan_flops"
foreach module [lsort [dict keys $modules]] {
    note [format "  %-28s %5d" $module [dict get $modules $module]]
}
finish

# Trial 41 (runs/14): a fix round on a routed database that keeps every untouched wire.
# Run: SRC=<routed odb> OUT=<folder> FLOW_DIR=flow BUILD_DIR=<build>/casarca FLOW_SDC=flow/sdc/flow.sdc NUM_CORES=6 \
#      openroad -exit -no_init -threads 6 runs/probes/trial41_fix_round.tcl
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(SRC)
source $flow_sdc
source $::platform/setRC.tcl
set_dont_use $::dont_use
set ::clock_tree_built 1
source $flow_sdc
set block [ord::get_db_block]
set out $::env(OUT)

set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_spread {slow 1.12 fast 0.88}
timed "extraction" {
    define_process_corner -ext_model_index 0 routed
    extract_parasitics -ext_model_file $rules
    write_spef $out/fix.spef
    set handle [open $out/fix.spef]; set text [read $handle]; close $handle
    foreach corner $corners {
        set h [open $out/fix_$corner.spef w]
        puts -nonewline $h [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $capacitance_spread $corner] PF"]
        close $h
        read_spef -corner $corner $out/fix_$corner.spef
    }
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
}

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.5

# Snapshot of cells and nets before the edits.
proc snapshot {} {
    set cells [dict create]
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} { continue }
        dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getPlacementStatus]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} { continue }
        set terms {}
        foreach iterm [$net getITerms] { lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
        dict set nets [$net getName] [lsort $terms]
    }
    return [list $cells $nets]
}

proc endpoint_driver {name} {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]
    return [get_full_name [get_cells -of_objects $driver]]
}

proc beside {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        set pin_box [[$inst findITerm [get_property [get_pins $pin] lib_pin_name]] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
        set y [expr {[$pin_box yMin] < ([$box yMin] + [$box yMax]) / 2 ? $y - 5.0 : $y + 5.0}]
        return [list $x $y]
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

lassign [snapshot] cells_before nets_before
remove_fillers
global_route -start_incremental

# 1. Endpoint delay cells of the ECO round whose endpoint keeps its hold without them.
set removed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold_end_* $name]} { continue }
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction==input"]
    if {[llength $loads] != 1} { continue }
    set end [get_full_name $loads]
    set setup [get_property [get_pins $end] slack_max]
    if {$setup eq "INF" || $setup > 0.3} { continue }
    set master [get_property [get_cells $name] ref_name]
    remove_buffers $name
    set hold [get_property [get_pins $end] slack_min]
    set setup_after [get_property [get_pins $end] slack_max]
    if {$hold ne "INF" && $hold < 0.05} {
        insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $end]]] -load_pins [get_pins $end] \
            -buffer_cell $master -location [beside $end] -buffer_name ${name}_fix -net_name ${name}_fix_net
        puts [format "fix: %s keeps a %s beside it (hold %.3f without)" $end $master $hold]
    } else {
        puts [format "fix: %s loses its %s: hold %s, setup %.3f -> %s" $end $master $hold $setup $setup_after]
        incr removed
    }
}
puts "fix: $removed endpoint cells taken out"
report_worst_slack -max -digits 3
report_tns -digits 3

# 3b. Slew and capacitance: drivers sized up, SRAM inputs still over 0.5 ns get a
# buffer beside the pin, nets still over 0.5 pF get a repeater half-way to their far loads.
proc limit_violators {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -digits 3 }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            if {[string first / $name] < 0} { continue }
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}
proc stronger_cell {master} {
    if {![regexp {^(sg13g2_.*_)([0-9]+)$} $master -> base size]} { return "" }
    set best ""
    foreach cell [get_lib_cells -quiet */${base}*] {
        set name [get_name $cell]
        if {[regexp "^${base}(\[0-9\]+)\$" $name -> other] && $other > $size} {
            if {$best eq "" || $other < $best} { set best $other }
        }
    }
    return [expr {$best eq "" ? "" : "$base$best"}]
}
for {set round 1} {$round <= 3} {incr round} {
    set drivers [dict create]
    foreach name [limit_violators] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { continue }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} { continue }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set cell [get_cells -of_objects $driver]
            dict set drivers [get_full_name $cell] [get_property $cell ref_name]
        }
    }
    set sized 0
    dict for {inst master} $drivers {
        if {![string match sg13g2_* $master] || [string match sg13g2_IOPad* $master]} { continue }
        if {[string match *dlygate* $master]} { continue }
        set target [stronger_cell $master]
        if {$target eq "" || [[sta::sta_to_db_inst [get_cells $inst]] isDoNotTouch]} { continue }
        replace_cell [get_cells $inst] $target
        incr sized
    }
    puts "fix limits round $round: $sized drivers sized"
    if {!$sized} { break }
}
set inserted 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} { continue }
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set slew [get_property [get_pins $pin] slew_max]
        if {$slew eq "INF" || $slew <= 0.5} { continue }
        insert_buffer -net [$net getName] -load_pins [get_pins $pin] -buffer_cell sg13g2_buf_4 -location [beside $pin] \
            -buffer_name fix_pin_$inserted -net_name fix_pin_net_$inserted
        puts [format "fix pin: %s %.3f" $pin $slew]
        incr inserted
    }
}
puts "fix pin: $inserted buffers"
with_output_to_variable text { report_check_types -max_capacitance -violators -digits 3 }
set heavy {}
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} { lappend heavy $name }
}
set index 0
set dbu [$block getDbUnitsPerMicron]
foreach name [lsort -unique $heavy] {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "output"} { continue }
    set net [get_nets -of_objects $pin]
    set dbox [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2.0 / $dbu}]
    set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2.0 / $dbu}]
    set loads {}
    set far 0
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
        lassign [beside [get_full_name $load]] lx ly
        set d [expr {abs($lx - $dx) + abs($ly - $dy)}]
        lappend loads [list [get_full_name $load] $lx $ly $d]
        if {$d > $far} { set far $d }
    }
    set group {}; set cx 0.0; set cy 0.0
    foreach entry $loads {
        lassign $entry load lx ly d
        if {$d > $far / 2} { lappend group $load; set cx [expr {$cx + $lx}]; set cy [expr {$cy + $ly}] }
    }
    if {[llength $group] < 1 || $far < 300} { continue }
    set cx [expr {$cx / [llength $group]}]; set cy [expr {$cy / [llength $group]}]
    set location [list [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]]
    insert_buffer -net [get_full_name $net] -load_pins [get_pins $group] -buffer_cell sg13g2_buf_8 \
        -location $location -buffer_name fix_repeater_$index -net_name fix_repeater_net_$index
    puts "fix repeater: $name, [llength $group] of [llength $loads] loads, far $far um, at $location"
    incr index
}
puts "fix repeater: $index"

# 2. Setup by sizing and pin swaps.
timed "setup" {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
report_worst_slack -max -digits 3
report_tns -digits 3

# 3. Hold: a delay cell in front of each endpoint short of 0.05 ns.
set delay_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max 0.05 -group_path_count 500 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} { continue }
    lappend endpoints [get_full_name $pin]
}
set index 0
foreach name [lsort -unique $endpoints] {
    set setup [get_property [get_pins $name] slack_max]
    if {$setup ne "INF" && $setup < 0.1} { puts "fix hold: $name setup $setup: left"; continue }
    set net [get_full_name [get_nets -of_objects [get_pins $name]]]
    insert_buffer -net $net -load_pins [get_pins $name] -buffer_cell [lindex $delay_cells 0] \
        -location [beside $name] -buffer_name fix_hold_$index -net_name fix_hold_net_$index
    incr index
    set buffer [endpoint_driver $name]
    foreach next [lrange $delay_cells 1 end] {
        set hold [get_property [get_pins $name] slack_min]
        if {$hold eq "INF" || $hold >= 0.05} { break }
        set previous [get_property [get_cells $buffer] ref_name]
        replace_cell [get_cells $buffer] $next
        set setup [get_property [get_pins $name] slack_max]
        if {$setup ne "INF" && $setup < 0.1} { replace_cell [get_cells $buffer] $previous; break }
    }
    puts [format "fix hold: %s hold %.3f setup %.3f with %s" $name [get_property [get_pins $name] slack_min] \
        [get_property [get_pins $name] slack_max] [get_property [get_cells $buffer] ref_name]]
}
puts "fix hold: $index delay cells"
report_worst_slack -min -digits 3


# 4. Legalize the new and changed cells only.
set changed {}
set status [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set status $name [$inst getPlacementStatus]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne $master} {
        lappend changed $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "fix: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} { $inst setPlacementStatus [dict get $status [$inst getName]] }
}
check_placement

# 5. Nets whose pins or cells changed lose their wires.
lassign [snapshot] cells_after nets_after
set moved {}
set far 0
dict for {name entry} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $entry} { lappend moved $name }
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] m0 x0 y0
        lassign $entry m1 x1 y1
        set d [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
        if {$d > 20} { puts "fix: $name ($m0 -> $m1) moved $d um"; incr far }
    }
}
puts "fix: $far cells moved over 20 um" 
set touched {}
dict for {name terms} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terms} { lappend touched $name }
}
foreach name $moved {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched [$net getName] }
    }
}
set touched [lsort -unique $touched]
set destroyed 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr destroyed }
}
puts "fix: [llength $moved] cells new, resized or moved; [llength $touched] nets touched, $destroyed wires taken out"
# The router stops on the off-grid jogs that it wrote at macro and pad pins when it
# reads them back (DRT-1010): every net at a macro or pad pin, or at a port, is
# routed again on its global route.
set pin_nets 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    set hit [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
        set type [[[$iterm getInst] getMaster] getType]
        if {$type eq "BLOCK" || [string match PAD* $type]} { set hit 1; break }
    }
    if {$hit} { odb::dbWire_destroy [$net getWire]; incr pin_nets }
}
puts "fix: $pin_nets nets at macro, pad and port pins lose their wires"
global_route -end_incremental -allow_congestion
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set route_args [list -output_drc $out/fix_drc.rpt -verbose 1 -droute_end_iter 30]
# The router stops on the off-grid jogs that it wrote at macro and pad pins when it
# reads them back (DRT-1010), after naming each net where it met one: those nets
# lose their wires and the route starts again.
proc route_around_jogs {} {
    set handled {}
    for {set attempt 1} {$attempt <= 6} {incr attempt} {
        if {![catch {detailed_route {*}$::route_args} message]} { return }
        if {![string match *DRT-1010* $message]} { error $message }
        set handle [open $::env(FIX_LOG)]
        set names {}
        foreach line [split [read $handle] \n] {
            if {[regexp {DRT-1010\].* on net (\S+)$} $line -> name] && [lsearch -exact $handled $name] < 0} {
                lappend names $name
            }
        }
        close $handle
        if {![llength $names]} { error "DRT-1010 with no new net named: $message" }
        foreach name $names {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map [list "\\" ""] $name]] }
            if {$net eq "NULL"} { error "DRT-1010 names $name, which is no net" }
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            lappend handled $name
        }
        puts "fix route: attempt $attempt stopped on off-grid jogs, [llength $names] nets lose their wires"
    }
    error "detailed route still stops on off-grid jogs after 6 attempts"
}
timed "route" { route_around_jogs }
set antenna_nets [check_antennas -report_file $out/fix_antennas.rpt]
set round 0
while {$antenna_nets && $round < 3} {
    incr round
    timed "antenna round $round" {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        route_around_jogs
        set antenna_nets [check_antennas -report_file $out/fix_antennas.rpt]
    }
}
puts "fix route: [drt::detailed_route_num_drvs] violations, $antenna_nets antenna nets, routed [design_is_routed]"
write_db $out/fix.odb

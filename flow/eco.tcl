source $::env(FLOW_DIR)/setup.tcl

# PASSES
# The round runs up to five times, each time as a make stage of its own. The first
# starts from the routed database and writes eco.odb, the second starts from that and
# writes eco2.odb, and so on to eco5.odb. Each later pass repairs on an extraction of
# the earlier pass's own wires: nets that it created or changed, and the clock nets
# that its incremental global route sent another way, are judged there on their
# routed wires. Trial 60 (a second pass on trial 59's round) took hold from -0.096 ns
# to +0.038 ns and left no SRAM pin over its slew limit (own read, runs/16). The later
# passes change no clock net, since the clock round runs in the first pass alone.
# Each pass routes the whole chip again, and that route can take back what its sizing
# gained: run 83's second pass left a parser path at +0.068 ns and its route took it
# to -0.020 ns. Every pass therefore reads its own routed wires at the end (RESULT).
# The fourth and fifth passes repair only where the pass before left a setup or hold
# miss, and aim their setup repair 0.1 and 0.15 ns ahead, so that a pass after one
# that was not taken does not repeat it.
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
if {$eco_pass ni {1 2 3 4 5}} { error "ECO_PASS must be 1 to 5, not $eco_pass" }
set eco_from [lindex {route eco eco2 eco3 eco4} [expr {$eco_pass - 1}]]
set eco_name [lindex {eco eco2 eco3 eco4 eco5} [expr {$eco_pass - 1}]]
set setup_margin [lindex {0.05 0.05 0.05 0.1 0.15} [expr {$eco_pass - 1}]]
load_stage $eco_from
set ::clock_tree_built 1
source $flow_sdc
set block [ord::get_db_block]

# PARASITICS
# Global route estimates the wires, and setup slack read 0.9 ns worse once the routed
# chip was extracted. The round repairs on parasitics extracted from the routed wires
# with the kit's rules. The sign-off times the slow corner at the rules' maximum
# capacitance and the fast one at their minimum, 1.12 and 0.88 times the nominal
# extraction: run 21's sign-off read 1.144 ns of setup miss where this extraction,
# nominal at both corners, read 0.671 ns. Each corner reads a copy of the extraction
# with its capacitance unit scaled so.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# The spread is the one that flow/rc.tcl gives the global routes.
set capacitance_spread $::rc_spread
proc read_spread_spef {name} {
    set handle [open $::build/$name.spef]
    set text [read $handle]
    close $handle
    foreach corner $::corners {
        set scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $::capacitance_spread $corner] PF"]
        if {$scaled eq $text} { error "$name.spef has no capacitance unit of 1 PF to scale" }
        set handle [open $::build/${name}_$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
        read_spef -corner $corner $::build/${name}_$corner.spef
    }
}

# The worst setup and hold slack on the wires extracted into NAME.spef.
proc read_routed_slack {name} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::build/$name.spef
    read_spread_spef $name
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

timed "extraction" {
    define_process_corner -ext_model_index 0 routed
    lassign [read_routed_slack $eco_name] start_setup start_hold
}

# LAYERS
# Layer limits and adjustments live in the session only, so they are set again
# as at global route, but for the clock nets. The first route's clock range ends at
# Metal5, yet trial 50's route put 8 clock-tree nets on TopMetal1 where they cross a
# macro stack (2,804 um). The round's incremental global route sent one of them,
# clknet_8_68_0_clk_core_regs, split by a clock-slew buffer, round the restorer
# stack on Metal2 to Metal4 (1,658 um where the first route had 1,360 um with 658 um
# of TopMetal1), which put the restorer template 1 macro's clock 0.15 ns later and
# missed hold on its write data by 0.097 ns (trial 54, runs/16). Clock nets that the
# round reroutes may use TopMetal1 as the first route's do, but that did not bring
# this net back onto it: trial 59 (this range) routed it the same way and missed the
# same hold by 0.096 ns (design review 66).
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
# TopMetal1's tracks lie at its width plus spacing (flow/floorplan.tcl), and the
# tracks beside its straps are blocked for the global route (REPAIR below), so it
# takes no adjustment.
set_global_routing_layer_adjustment TopMetal1 0.0

# DRIVE STRENGTH
# Extracted, long nets that global routing underestimated break the slew and
# capacitance limits. Their drivers are sized up, which keeps every extracted wire,
# a step at a time until the limits hold or the cell has no stronger size.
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

proc size_for_limits {rounds} {
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set drivers [dict create]
        set pins [limit_violators]
        foreach name $pins {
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
            if {[string match sg13g2_IOPad* $master] || ![string match sg13g2_* $master]} { continue }
            set target [stronger_cell $master]
            if {$target eq ""} { continue }
            set db_inst [sta::sta_to_db_inst [get_cells $inst]]
            if {[$db_inst isDoNotTouch]} { continue }
            replace_cell [get_cells $inst] $target
            incr sized
        }
        puts "size_for_limits round $round: [llength $pins] pins over a limit, $sized drivers sized up"
        incr total $sized
        if {!$sized} { break }
    }
    puts "size_for_limits: [llength [limit_violators]] pins over a limit after $total sizings"
}

# A buffer on NET that takes over PINS, placed at the centre of their cells.
proc buffer_beside_loads {net pins cell name new_net} {
    set block [ord::get_db_block]
    set x 0; set y 0
    foreach pin $pins {
        set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set n [llength $pins]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double($x) / $n / $dbu}] [expr {double($y) / $n / $dbu}]]
    insert_buffer -net $net -load_pins [get_pins $pins] -buffer_cell $cell \
        -location $location -buffer_name $name -net_name $new_net
}

# CLOCK PIN SLEW
# The sign-off holds register clock pins to 150 ps at the typical corner. Run 21 had
# 17 over, up to 402 ps: registers hung on a 670 um branch net of the tree, and BIST
# registers behind their clock gate. A register clock pin over the limit at the slow
# corner gets its net's driver sized up, or, where the driver has no stronger size,
# a buffer beside the registers that it serves on that net.
proc clock_slew_round {limit cell} {
    set groups [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew eq "INF" || $slew <= $limit} { continue }
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
    set sized 0
    set inserted 0
    dict for {net pins} $groups {
        set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
        if {[llength $driver] == 1} {
            set cell_name [get_full_name [get_cells -of_objects $driver]]
            set target [stronger_cell [get_property [get_cells $cell_name] ref_name]]
            if {$target ne "" && ![[sta::sta_to_db_inst [get_cells $cell_name]] isDoNotTouch]} {
                replace_cell [get_cells $cell_name] $target
                incr sized
                continue
            }
        }
        buffer_beside_loads $net $pins $cell clock_slew_$inserted clock_slew_net_$inserted
        incr inserted
    }
    puts "clock_slew_round: [dict size $groups] nets with clock pins over $limit ns, $sized drivers sized up, $inserted buffers"
}

# USEFUL SKEW
# Where sizing leaves a register's setup short, and the paths that it launches and
# the hold checks on its D have room, its clock pin is moved behind one buffer on its
# leaf net, placed among the registers that it serves. The launch and capture of a
# register's own feedback move together. Registers on a port path keep their clock,
# since port budgets count from the mean arrival. Hold on the scan input is repaired
# afterwards, which adds no delay to the functional path. One buffer moves a clock
# by about 0.15 to 0.2 ns at the slow corner, which keeps the 0.6 ns skew target of
# the domain in reach, and D needs 0.15 ns of hold for its fast-corner delay and the
# hold margin. Run 23's buf_1 cells left the clock pins behind them at up to 162 ps
# at typical, against 150 ps: the round uses buf_2.
proc on_port_path {d cell} {
    if {[llength [find_timing_paths -from [all_inputs] -to $d -path_delay max]]} { return 1 }
    if {[llength [find_timing_paths -from $cell -to [all_outputs] -path_delay max]]} { return 1 }
    return 0
}

proc skew_round {margin cell} {
    set chosen [dict create]
    foreach pin [get_pins -hierarchical */D] {
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack >= $margin} { continue }
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        set clk [get_pins -quiet $name/CLK]
        if {![llength $clk]} { continue }
        set out [get_property [get_pins -quiet $name/Q] slack_max]
        set hold [get_property $pin slack_min]
        if {$hold eq "INF"} { set hold 1e9 }
        set need [expr {$margin - $slack}]
        if {$out eq "INF"} { set out 1e9 }
        if {$out < $need + 0.3 || $hold < 0.15} {
            puts [format "skew: %s needs %.3f ns, launch slack %.3f, hold slack %.3f: left" $name $need $out $hold]
            continue
        }
        if {[on_port_path $pin $inst]} {
            puts [format "skew: %s needs %.3f ns, on a port path: left" $name $need]
            continue
        }
        set net [get_full_name [get_nets -of_objects $clk]]
        dict lappend chosen $net [get_full_name $clk]
        puts [format "skew: %s needs %.3f ns, launch slack %.3f, hold slack %.3f: moved" $name $need $out $hold]
    }
    set index 0
    dict for {net pins} $chosen {
        buffer_beside_loads $net $pins $cell skew_$index skew_net_$index
        incr index
    }
    puts "skew: $index leaf buffers"
    return $index
}

# MACRO PINS
# Run 23's sign-off read 17 SRAM input pins over the macro's 0.595 ns slew limit
# after the round: the south stack's A_BIST_REN at 1.31 ns, where one 670 um net
# serves five macros and its own resistance holds the edge whatever drives it, and
# address and enable pins whose nets the reroute made longer. Each SRAM input pin
# whose slow-corner edge is over LIMIT after sizing gets a buffer of its own beside
# the pin, on the side of the macro that the pin faces. LIMIT lies below the macro's
# 0.595 ns by the slew that the reroute added on run 23's pins. An SRAM output over
# its capacitance limit gets one buffer beside it that takes over the whole net.
proc macro_pin_round {limit cell} {
    set block [ord::get_db_block]
    set buffered [dict create]
    set dbu [$block getDbUnitsPerMicron]
    set inserted 0
    with_output_to_variable capacitance { report_check_types -max_capacitance -violators -digits 3 }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
        set box [$inst getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {![llength $pin]} { continue }
            set direction [get_property $pin direction]
            set over 0
            if {$direction eq "input"} {
                set slew [get_property $pin slew_max]
                set over [expr {$slew ne "INF" && $slew > $limit}]
            } elseif {$direction eq "output"} {
                set over [expr {[string first "[get_full_name $pin] " $capacitance] >= 0}]
            }
            if {!$over} { continue }
            set pin_box [$iterm getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
            set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
            set y [expr {[$pin_box yMin] < $middle ? $y - 5.0 : $y + 5.0}]
            if {$direction eq "input"} {
                insert_buffer -net [$net getName] -load_pins $pin -buffer_cell $cell -location [list $x $y] \
                    -buffer_name macro_pin_$inserted -net_name macro_pin_net_$inserted
            } else {
                insert_buffer -net [$net getName] -buffer_cell $cell -location [list $x $y] \
                    -buffer_name macro_pin_$inserted -net_name macro_pin_net_$inserted
            }
            puts [format "macro_pin_round: %s %s" [get_full_name $pin] $direction]
            if {$direction eq "input"} { dict set buffered [$net getName] 1 }
            incr inserted
        }
    }
    puts "macro_pin_round: $inserted buffers at SRAM pins"
    # A net whose SRAM pins got buffers keeps its other SRAM pins, which were under
    # LIMIT on the old wires, and its driver now also drives the buffers' inputs.
    # Run 67's one slew miss was such a pin (A_BIST_DIN[18] at 0.672 ns, on a buf_1
    # that the second pass had left driving five new buf_4 and that pin). Each such
    # net's driver is sized up to at least the strength of CELL: trial 74 (runs/19),
    # the second pass so on run 73's first, sized 12 drivers and left no SRAM pin
    # over the limit in an own read of its routed result.
    set strength [regexp -inline {[0-9]+$} $cell]
    set sized 0
    foreach name [dict keys $buffered] {
        foreach driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"] {
            set inst [get_cells -of_objects $driver]
            if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} { continue }
            set master [get_property $inst ref_name]
            set target $master
            while {[regexp {_([0-9]+)$} $target -> size] && $size < $strength} {
                set stronger [stronger_cell $target]
                if {$stronger eq ""} { break }
                set target $stronger
            }
            if {$target ne $master} {
                replace_cell $inst $target
                puts "macro_pin_round: [get_full_name $inst] $master -> $target"
                incr sized
            }
        }
    }
    puts "macro_pin_round: $sized drivers of buffered nets sized up"
}

# WEAK DRIVERS ON SETUP PATHS
# Run 53's sign-off missed setup by 0.453 ns on the decide paths, where an xnor2_1
# drove 84 fF in 0.94 ns, an and3_2 183 fF in 0.79 ns and a nand4_1 35 fF in 0.68 ns.
# The kit has no stronger size of these cells, so sizing leaves them. A gate on a
# path short of MARGIN that takes at least 0.4 ns, drives at least 20 fF and has no
# stronger size gets a buffer beside its output pin that takes over the whole net.
# The first pass inserts these buffers, so that the second pass judges them on their
# own extracted wires. The fourth and fifth passes insert them too, on paths that the
# third left short, and their own routed read judges them.
proc setup_buffer_round {margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set corner [sta::find_scene slow]
    set chosen [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set delay [expr {$arrival - $previous}]
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                set net [get_nets -of_objects $pin]
                set load [expr {[$net capacitance $corner max] * 1e12}]
                if {$delay >= 0.4 && $load >= 0.02 && [string match sg13g2_* $master]
                    && ![string match sg13g2_buf_* $master] && ![string match sg13g2_IOPad* $master]
                    && ![llength [get_pins -quiet [get_full_name $cell]/CLK]] && [stronger_cell $master] eq ""
                    && ![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
                    dict set chosen [get_full_name $pin] [list [get_full_name $net] $load $delay $master]
                }
            }
            set previous $arrival
        }
    }
    set inserted 0
    dict for {name entry} $chosen {
        lassign $entry net load delay master
        set cell [expr {$load < 0.05 ? "sg13g2_buf_2" : $load < 0.12 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
        set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        insert_buffer -net $net -buffer_cell $cell -location $location \
            -buffer_name setup_buffer_$inserted -net_name setup_buffer_net_$inserted
        puts [format "setup buffer: %s %s %.3f ns into %.1f fF, %s" $name $master $delay [expr {$load * 1000}] $cell]
        incr inserted
    }
    puts "setup buffer: $inserted buffers"
}

# HEAVY NETS
# Run 53's sign-off read 514 fF on a 2,360 um net that a buf_16 drove, against
# 500 fF, and the kit has no stronger buffer. Splitting its loads (trial 38) left
# the wire to the far group as heavy as before. A net still over LIMIT after sizing
# whose driver has no stronger size gets a repeater halfway between the driver and
# the centre of its loads, which halves the wire on each side.
proc heavy_net_round {limit cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set corner [sta::find_scene slow]
    set clock_nets [dict create]
    foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }
    set inserted 0
    foreach net [get_nets -hierarchical *] {
        if {[dict exists $clock_nets [get_full_name $net]]} { continue }
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} { continue }
        set load [$net capacitance $corner max]
        if {![string is double -strict $load] || $load * 1e12 <= $limit} { continue }
        set load [expr {$load * 1e12}]
        set driver_cell [get_cells -of_objects $drivers]
        set master [get_property $driver_cell ref_name]
        if {![string match sg13g2_* $master] || [string match sg13g2_IOPad* $master]} { continue }
        if {[stronger_cell $master] ne "" || [[sta::sta_to_db_inst $driver_cell] isDoNotTouch]} { continue }
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        if {![llength $loads]} { continue }
        set x 0.0; set y 0.0
        foreach pin $loads {
            set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set box [[sta::sta_to_db_inst $driver_cell] getBBox]
        set x [expr {($x / [llength $loads] + ([$box xMin] + [$box xMax]) / 2.0) / 2.0 / $dbu}]
        set y [expr {($y / [llength $loads] + ([$box yMin] + [$box yMax]) / 2.0) / 2.0 / $dbu}]
        set name [get_full_name $net]
        puts [format "heavy net: %s %.1f fF from %s" $name [expr {$load * 1000}] $master]
        insert_buffer -net $name -buffer_cell $cell -location [list $x $y] \
            -buffer_name heavy_net_$inserted -net_name heavy_net_net_$inserted
        incr inserted
    }
    puts "heavy net: $inserted repeaters"
}

# HOLD BESIDE THE ENDPOINT
# Run 23's worst setup path ran through a 0.91 ns hold delay cell that the round's
# hold repair had put on the lookup's sweep register output, ahead of a gate that
# fans out to both a short hold path and the compare SRAM enable: -1.006 ns where the
# path without it stood near -0.1 ns. A hold buffer that the repair puts in front of
# logic, not directly in front of register or macro pins, where the setup slack
# through it is under MARGIN, is taken out again. The hold misses left then get a
# delay cell directly in front of the endpoint pin, the smallest of the kit's delay
# cells that meets hold where the endpoint's own setup keeps MARGIN. (Trial on run
# 21's routed database: the repair put a 0.9 ns delay cell where setup then read
# -0.206 ns, and the SRAM write data pin that it served kept -0.182 ns of hold with
# the largest cell that left it 0.3 ns of setup.)
proc hold_cells {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} { lappend names [$inst getName] }
    }
    return [lsort $names]
}

proc drives_only_endpoints {cell} {
    set net [get_nets -of_objects [get_pins $cell/X]]
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        if {[[[sta::sta_to_db_inst $cell] getMaster] getType] eq "BLOCK"} { continue }
        set master [get_property $cell ref_name]
        if {[regexp {^sg13g2_(s?df|dl[hl]|antennanp)} $master]} { continue }
        # A chain of buffers and delay cells in front of the endpoint counts as the
        # endpoint's.
        if {[regexp {^sg13g2_(buf|dlygate)} $master] && [drives_only_endpoints [get_full_name $cell]]} { continue }
        return 0
    }
    return 1
}

proc endpoint_driver {name} {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]
    return [get_full_name [get_cells -of_objects $driver]]
}

proc guarded_hold_repair {hold_margin setup_margin} {
    set before [hold_cells]
    repair_timing -hold -hold_margin $hold_margin
    set new {}
    foreach name [hold_cells] {
        if {[lsearch -sorted $before $name] < 0} { lappend new $name }
    }
    set costly {}
    foreach name $new {
        set out [get_pins -quiet $name/X]
        if {![llength $out]} { continue }
        set slack [get_property $out slack_max]
        if {$slack ne "INF" && $slack < $setup_margin && ![drives_only_endpoints $name]} {
            puts [format "guarded hold: %s (%s) in front of logic with setup slack %.3f: taken out" \
                $name [get_property [get_cells $name] ref_name] $slack]
            lappend costly $name
        }
    }
    # remove_buffers with no name strips every buffer of the chip.
    if {[llength $costly]} { remove_buffers {*}$costly }
    puts "guarded hold: [llength $new] hold buffers, [llength $costly] taken out"

    # Path objects do not survive a netlist change, so the endpoints are named first.
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 500 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} { continue }
        dict set endpoints [get_full_name $pin] $hold_margin
    }
    # The clock nets that this round added have no extracted wires, so the clock of
    # the registers behind them reads early and their hold optimistic: run 23 missed
    # hold by 0.013 ns on such scan inputs after a 0.05 ns margin. Their data and scan
    # inputs are held to twice the margin.
    set late_margin [expr {2 * $hold_margin}]
    foreach net [get_nets -quiet {clock_slew_net_* skew_net_*}] {
        foreach clk [get_pins -of_objects $net -filter "direction==input"] {
            set cell [get_full_name [get_cells -of_objects $clk]]
            foreach pin [get_pins -quiet [list $cell/D $cell/SCD]] {
                set hold [get_property $pin slack_min]
                if {$hold ne "INF" && $hold < $late_margin} { dict set endpoints [get_full_name $pin] $late_margin }
            }
        }
    }
    set delay_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    set index 0
    set left 0
    # A cell on an endpoint whose hold is short of zero may take its setup down to
    # 0.1 ns, since either miss fails the sign-off alike.
    dict for {name target} $endpoints {
        set floor [expr {[get_property [get_pins $name] slack_min] < 0 ? 0.1 : $setup_margin}]
        set setup [get_property [get_pins $name] slack_max]
        if {$setup ne "INF" && $setup < $floor} {
            puts [format "guarded hold: %s hold %.3f setup %.3f: left" $name [get_property [get_pins $name] slack_min] $setup]
            incr left
            continue
        }
        set net [get_full_name [get_nets -of_objects [get_pins $name]]]
        buffer_beside_loads $net [list $name] [lindex $delay_cells 0] hold_end_$index hold_end_net_$index
        incr index
        # The resizer may number the new cell's name, so it is found as the pin's driver.
        set buffer [endpoint_driver $name]
        if {$buffer eq ""} { error "no driver found for $name after its hold cell" }
        set setup [get_property [get_pins $name] slack_max]
        if {$setup ne "INF" && $setup < $floor} {
            remove_buffers $buffer
            puts [format "guarded hold: %s setup %.3f with a buffer: left" $name $setup]
            incr left
            continue
        }
        foreach next [lrange $delay_cells 1 end] {
            set hold [get_property [get_pins $name] slack_min]
            if {$hold eq "INF" || $hold >= $target} { break }
            set floor [expr {$hold < 0 ? 0.1 : $setup_margin}]
            set previous [get_property [get_cells $buffer] ref_name]
            replace_cell [get_cells $buffer] $next
            set setup [get_property [get_pins $name] slack_max]
            if {$setup ne "INF" && $setup < $floor} {
                replace_cell [get_cells $buffer] $previous
                break
            }
        }
        puts [format "guarded hold: %s hold %.3f setup %.3f with %s" $name [get_property [get_pins $name] slack_min] \
            [get_property [get_pins $name] slack_max] [get_property [get_cells $buffer] ref_name]]
    }
    puts "guarded hold: $index delay cells beside endpoints, $left endpoints left for their setup"
}

# CHAIN HEADS IN SHIFT
# The shift round's hold repair cannot buffer at a scan-in pad (RSZ-3009, below),
# and run 53's sign-off read shift hold at -0.0098 ns on the scan input of chain 0's
# head behind sw_rxd[0], whose last delay cell is a buf_16 left there by repair at
# global route. The cells in front of each chain head are don't-touch
# (flow/cts.tcl). Where a chain head's scan input still misses hold with the shift
# constraints in place, the don't-touch cell that drives it steps through the
# delay cells, a size at a time, as long as every load of that cell keeps SETUP
# of setup slack and no pin on its net goes over the 1 ns slew limit.
proc chain_head_hold {margin setup} {
    set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    set names {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port] || ![string match */SCD [get_full_name $pin]]} { continue }
        lappend names [get_full_name $pin]
    }
    set stepped 0
    foreach name [lsort -unique $names] {
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]
        if {[llength $driver] != 1} { continue }
        set cell [get_cells -of_objects $driver]
        set db_inst [sta::sta_to_db_inst $cell]
        if {![$db_inst isDoNotTouch]} { continue }
        set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"]
        set master [get_property $cell ref_name]
        # A buffer starts at the shortest delay cell, a delay cell at the next one.
        if {[string match sg13g2_buf_* $master]} {
            set next 0
        } elseif {[set next [lsearch $delay_cells $master]] < 0} {
            continue
        } else {
            incr next
        }
        foreach target [lrange $delay_cells $next end] {
            set hold [get_property [get_pins $name] slack_min]
            if {$hold ne "INF" && $hold >= $margin} { break }
            set previous [get_property $cell ref_name]
            $db_inst setDoNotTouch 0
            replace_cell $cell $target
            set worst_setup 1e9
            set worst_slew 0
            foreach load $loads {
                set slack [get_property $load slack_max]
                if {$slack ne "INF" && $slack < $worst_setup} { set worst_setup $slack }
                set slew [get_property $load slew_max]
                if {$slew ne "INF" && $slew > $worst_slew} { set worst_slew $slew }
            }
            if {$worst_setup < $setup || $worst_slew > 1.0} {
                replace_cell $cell $previous
                $db_inst setDoNotTouch 1
                break
            }
            $db_inst setDoNotTouch 1
            incr stepped
        }
        puts [format "chain head: %s hold %.3f with %s %s" $name [get_property [get_pins $name] slack_min] \
            [get_full_name $cell] [get_property $cell ref_name]]
    }
    puts "chain head: [llength [lsort -unique $names]] scan inputs short of hold in shift, $stepped steps"
}

# NOTHING TO REPAIR
if {$eco_pass >= 4 && $start_setup >= 0 && $start_hold >= 0} {
    file copy -force $build/${eco_from}_drc.rpt $build/${eco_name}_drc.rpt
    file copy -force $build/$eco_from.odb $build/$eco_name.odb
    file mtime $build/$eco_name.odb [clock seconds]
    puts "eco pass $eco_pass: no setup or hold miss, the $eco_from database goes on unchanged"
    exit
}

# REPAIR
# A net that the resizer creates or joins has no extracted wires, and the resizer
# then sees it without any (EST-0027; estimating first and reading the extraction
# over it stops on EST-0104). Design repair so drove a 600 um SRAM address net from a
# single buf_1 and left a 3.2 ns edge. Setup is therefore repaired by sizing alone
# (pin swaps, below, lose wires too), which keeps every net's extracted wires, and
# hold by buffers beside their loads. Drivers of nets over a slew or capacitance limit are sized up first,
# SRAM pins still over the macro's limit get a buffer each, and registers still
# short of setup get their clock later where that has room. Hold keeps a margin of
# 50 ps for the difference between this extraction and the sign-off's own, and
# 100 ps behind the round's new clock buffers, without taking setup paths below
# 0.3 ns.
# TopMetal1 loses the tracks beside its straps during the global routes of this
# round, as at global route (flow/setup.tcl); the blockages are removed before the
# detailed route. Over a macro stack TopMetal1 is the only vertical layer, and a
# 27.8 um gap between two straps has 7 tracks that keep the spacing to both. The
# first route's global routes fill no gap past its 7 tracks, but after the repair
# the incremental global route put 8 or 9 nets through 5 or 6 gaps (probe 70 on
# run 66's route, probe 78 on run 73's), where runs 64 and 66 stalled on TopMetal1
# shorts and spacing markers. Started on a database read from disk, that route
# counts no usage of the routes it loads: after one register moved, its usage
# table read 44 gcell edges over the whole chip, where the same move after a route
# in the same session read 443,829 (probe 75). The nets that the repair changes
# are thus routed as if every other net's wires were gone. Each gap over a macro
# therefore gets a further blockage, for this round's global route only, over as
# many of its free tracks (from its west side) as the first route's guides cross
# it at the macro's mid-height. a08797e's blockages one track wider than the
# spacing did not change the gaps (probe 70) and would count twice against these,
# so they are gone. Trial 77 (runs/19) on run 73's route: 128 blockages over 341
# tracks; over-full gaps after the repair 6 -> 2, and its first pass routed clean.
proc gap_reservations {blockages} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer TopMetal1]
    set dbu [$block getDbUnitsPerMicron]
    set straps {}
    foreach box [topmetal1_supply_boxes] {
        if {[$box getDY] > 500 * $dbu} { lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
    }
    set straps [lsort -integer -index 0 $straps]
    set blocked {}
    foreach blockage $blockages {
        set box [$blockage getBBox]
        if {[$box getTechLayer] eq $layer} { lappend blocked [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
    }
    set xs [[$block findTrackGrid $layer] getGridX]
    set pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set guides {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            if {[$guide getLayer] ne $layer} continue
            set box [$guide getBox]
            lappend guides [list [$net getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    set reservations {}
    set reserved_tracks 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [$inst getBBox]
        set y [expr {([$macro yMin] + [$macro yMax]) / 2}]
        for {set i 0} {$i < [llength $straps] - 1} {incr i} {
            lassign [lindex $straps $i] ax0 ax1 ay0 ay1
            lassign [lindex $straps [expr {$i + 1}]] bx0 bx1 by0 by1
            if {$ax1 < [$macro xMin] || $bx0 > [$macro xMax] || $ay0 > $y || $ay1 < $y || $by0 > $y || $by1 < $y} continue
            # The gap's tracks that no blockage covers at the macro's mid-height.
            set free {}
            foreach x $xs {
                if {$x <= $ax1 || $x >= $bx0} continue
                set covered 0
                foreach b $blocked {
                    lassign $b x0 x1 y0 y1
                    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set covered 1; break }
                }
                if {!$covered} { lappend free $x }
            }
            set nets {}
            foreach g $guides {
                lassign $g name x0 x1 y0 y1
                if {$y0 <= $y && $y1 >= $y && $x1 > $ax1 && $x0 < $bx0} { lappend nets $name }
            }
            set used [llength [lsort -unique $nets]]
            set take [expr {min($used, [llength $free])}]
            if {!$take} continue
            set x0 [expr {[lindex $free 0] - $pitch / 2}]
            set x1 [expr {[lindex $free [expr {$take - 1}]] + $pitch / 2}]
            lappend reservations [odb::dbObstruction_create $block $layer $x0 [$macro yMin] $x1 [$macro yMax]]
            incr reserved_tracks $take
        }
    }
    puts "gap_reservations: [llength $reservations] blockages over $reserved_tracks TopMetal1 tracks"
    return $reservations
}
set strap_blockages [strap_spacing_blockages]
lappend strap_blockages {*}[gap_reservations $strap_blockages]
timed "repair" {
    remove_fillers
    global_route -start_incremental
    # Run 23's reroute took four nets over the 500 fF limit by up to 15%, so sizing
    # aims 10% below it.
    set_max_capacitance 0.45 [current_design]
    size_for_limits 4
    set_max_capacitance 0.5 [current_design]
    macro_pin_round 0.45 sg13g2_buf_4
    if {$eco_pass == 1} { clock_slew_round 0.16 sg13g2_buf_4 }
    # A pin swap leaves the swapped pins off their nets' extracted wires, and the
    # resizer then reads them as if they had none: on trial 59's round, sizing with
    # pin swaps read -0.384 to -0.000 ns (15 swaps, 2 resizes) where sizing alone
    # read -0.305 ns, and the routed result came out at -0.399 ns (probe 61,
    # runs/16). Setup is repaired by sizing alone.
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -skip_pin_swap
    if {$eco_pass == 1} { skew_round 0.2 sg13g2_buf_2 }
    guarded_hold_repair 0.05 0.3

    # On the routed chip the resizer can find no place for a buffer at a scan-in
    # pad, whose loads sit behind the don't-touch chain-head delay (RSZ-3009). The
    # shift round then ends there, and the chain heads get their delay cells
    # stepped with the shift constraints still in place.
    shift_hold_round 0.05 {chain_head_hold 0.05 0.3}

    # Both rounds below leave the extracted wires on the driver's side of the new
    # buffer, so the repair above would read their paths as slower than they are.
    # They run last, and the second pass sizes on the new wires.
    heavy_net_round 0.45 sg13g2_buf_16
    if {$eco_pass == 1 || $eco_pass >= 4} { setup_buffer_round $setup_margin }
    join_fences
    detailed_placement
    check_placement
    global_route -end_incremental -allow_congestion
}

# ROUTE
# The repair's incremental global route gave each new and changed net a global
# route and kept every other net's from the first route. Routing only the changed
# nets, with every other wire read back, left the router about 200,000 markers
# after a repair of this size, and it stops on the off-grid jogs that it wrote at
# the SRAM and pad pins (DRT-1010; trial 41). Every signal wire is therefore taken
# out and the chip is routed again in detail along those global routes. The round
# used to route the chip again from a new global route, which moved nets that it
# had not repaired: trial 50's round read -0.109 ns of setup in its own view and
# -1.085 ns extracted after that route, against -0.653 ns before the round. Along
# the kept global routes (trial 54, the same round on the same route) the router
# reached 0 markers in 14 rounds and setup read -0.405 ns extracted. (Trial 33 had
# left 742 markers that way, before the TopMetal1 tracks and strap spacing
# blockages of flow/floorplan.tcl and flow/setup.tcl.)
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
# The route runs up to 30 rounds, as the first route does (flow/route.tcl).
set route_args [list -output_drc $build/${eco_name}_drc.rpt -verbose 1 -droute_end_iter 30]
# The detailed router keeps the design that pin access read, so the strap spacing
# blockages come off before pin access. With them in place at pin access, runs 48
# and 49 routed against them (a marker of net4166 named an obstruction at 2.46 um
# from a TopMetal1 strap edge, where the database held none), and their rounds
# ended on TopMetal1 shorts beside straps.
timed "route" {
    remove_blockages $strap_blockages
    pin_access
    detailed_route {*}$route_args
}

# ANTENNAS
timed "antenna check" {
    set antenna_nets [check_antennas -report_file $build/${eco_name}_antennas.rpt]
}
# Each repair moves wires, and rerouted long nets can break the rule again: run 21's
# round went from 79 nets to 5 in one repair. Up to three rounds are run. A round
# returns the number of nets still over the ratio.
proc antenna_repair_round {} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$::route_args
    return [check_antennas -report_file $::build/${::eco_name}_antennas.rpt]
}

set antenna_round 0
while {$antenna_nets && $antenna_round < 3} {
    incr antenna_round
    timed "antenna repair and reroute $antenna_round" {
        set antenna_nets [antenna_repair_round]
    }
}

# MARKERS
# The router can end its rounds on a short that it does not undo: the release run's
# ECO round ended its antenna rounds on one short between two nets laid on the same
# TopMetal1 track for 259 um (two markers), and its first route on another. The
# signal nets that the markers name lose their wires and are routed again on their
# global routes, up to three times, each time with the antenna check and a repair
# where it fails. Rerouting those nets alone puts them back where they were: run
# 48's round kept two TopMetal1 shorts at the compare template 1 macro's top edge
# through three such reroutes and was not taken. Every signal net with a wire
# within MARKER_REACH of a marker is therefore rerouted with them, so that the router
# can move the neighbours too; on run 48's rejected database that rerouted 82 nets
# and ended at 0 markers and no antenna net (trial 51b), but inside run 49's round
# the same nets came back to 2, 2 and 3 markers, whose cause was the strap spacing
# blockages left in place at pin access (ROUTE above).
set marker_reach 15.0
proc marker_boxes {report} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {round($::marker_reach * $dbu)}]
    set boxes {}
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
                [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
        }
    }
    close $handle
    return $boxes
}

# Signal nets with a wire segment that meets one of BOXES.
proc nets_near {boxes} {
    set decoder [odb::dbWireDecoder]
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} { continue }
        $decoder begin [$net getWire]
        set last {}
        set hit 0
        while {!$hit && [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                set last {}
                continue
            }
            if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} { continue }
            lassign [$decoder getPoint] x y
            if {![llength $last]} { set last [list $x $y] }
            lassign $last lx ly
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {max($x, $lx) >= $x0 && min($x, $lx) <= $x1 && max($y, $ly) >= $y0 && min($y, $ly) <= $y1} {
                    set hit 1
                    break
                }
            }
            set last [list $x $y]
        }
        if {$hit} { lappend names [$net getName] }
    }
    return $names
}

set marker_round 0
while {[drt::detailed_route_num_drvs] && $marker_round < 3} {
    incr marker_round
    timed "marker reroute $marker_round" {
        set rerouted 0
        foreach name [nets_near [marker_boxes $build/${eco_name}_drc.rpt]] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} { continue }
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
        puts "marker reroute $marker_round: [drt::detailed_route_num_drvs] markers, $rerouted nets rerouted"
        if {!$rerouted} { break }
        detailed_route {*}$route_args
        set antenna_nets [check_antennas -report_file $build/${eco_name}_antennas.rpt]
        if {$antenna_nets} { set antenna_nets [antenna_repair_round] }
    }
}

# RESULT
# A pass that leaves more router markers than the database it started from is not
# taken, nor one whose own routed wires miss setup or hold by more than the database
# it started from. That database goes on instead, with its marker report, and this one
# is kept for a look. The database is written before its wires are read, because the
# extraction drops the router's minimum-area patches from the wires that it reads
# (run 91 wrote its passes after the read and left 48,407 Metal2 area markers).
write_db $build/${eco_name}_routed.odb
timed "routed read" {
    lassign [read_routed_slack ${eco_name}_routed] routed_setup routed_hold
}
set start_worst [expr {min($start_setup, $start_hold)}]
set routed_worst [expr {min($routed_setup, $routed_hold)}]
set timing_kept [expr {$routed_worst >= 0 || $routed_worst >= $start_worst}]
set handle [open $build/${eco_from}_drc.rpt]
set route_violations [regexp -all {violation type} [read $handle]]
close $handle
set violations [drt::detailed_route_num_drvs]
set routed [design_is_routed]
puts "eco pass $eco_pass route: $violations violations ($eco_from $route_violations), $antenna_nets antenna nets, [expr {$routed ? "every net routed" : "nets left open"}]"
puts [format "eco pass %d timing: setup %.3f ns, hold %.3f ns on its own wires (%s: %.3f ns, %.3f ns)" \
    $eco_pass $routed_setup $routed_hold $eco_from $start_setup $start_hold]
if {$violations <= $route_violations && $routed && $timing_kept} {
    file rename -force $build/${eco_name}_routed.odb $build/$eco_name.odb
} else {
    file rename -force $build/${eco_name}_routed.odb $build/${eco_name}_rejected.odb
    file copy -force $build/${eco_name}_drc.rpt $build/${eco_name}_rejected_drc.rpt
    file copy -force $build/${eco_from}_drc.rpt $build/${eco_name}_drc.rpt
    file copy -force $build/$eco_from.odb $build/$eco_name.odb
    # The copy keeps the earlier database's date, and make would then take a GDS
    # left in the build folder by an earlier run as newer than it (run 49 went on to
    # the sign-off with run 48's GDS that way).
    file mtime $build/$eco_name.odb [clock seconds]
    puts "eco pass $eco_pass: not taken, the $eco_from database goes on unchanged"
}

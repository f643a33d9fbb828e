# ECO view probe (runs/15): run 40's ECO database with the round's own extraction, before and
# after each net without extracted wires gets a spanning-tree pi model per corner.
# Run: ECO_BUILD=<build>/casarca (eco.odb, eco_slow.spef, eco_fast.spef) FLOW_DIR=flow BUILD_DIR=<build>/casarca \
#      FLOW_SDC=flow/sdc/flow.sdc NUM_CORES=2 openroad -exit -no_init -threads 2 runs/probes/eco_view_annotation.tcl
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(ECO_BUILD)/eco.odb
set ::clock_tree_built 1
source $flow_sdc
set capacitance_spread {slow 1.12 fast 0.88}
foreach corner $::corners { read_spef -corner $corner $::env(ECO_BUILD)/eco_$corner.spef }
# NETS WITHOUT EXTRACTED WIRES
# A net that the round creates or whose pins it changes loses its extracted wires,
# and the timer then sees it with pin loads alone: run 40's round read the compare
# state macro's A_DIN[55] at 0.06 ns of slew and the BIST scan inputs behind the
# clock-slew buffers at 0.22 ns of hold, where the sign-off read 0.715 ns and
# -0.019 ns. Each such net gets a pi model per corner from the rectilinear spanning
# tree of its pins' places, with the wire resistance and capacitance that the
# platform gives the resizer and the corner's capacitance spread, and an Elmore
# delay to each load from its distance to the driver.
proc spanning_length {points} {
    set n [llength $points]
    if {$n < 2} { return 0.0 }
    set best {}
    lassign [lindex $points 0] x0 y0
    foreach point $points {
        lassign $point x y
        lappend best [expr {abs($x - $x0) + abs($y - $y0)}]
    }
    set inside [lrepeat $n 0]
    lset inside 0 1
    set total 0.0
    for {set k 1} {$k < $n} {incr k} {
        set next -1
        for {set i 0} {$i < $n} {incr i} {
            if {![lindex $inside $i] && ($next < 0 || [lindex $best $i] < [lindex $best $next])} { set next $i }
        }
        lset inside $next 1
        set total [expr {$total + [lindex $best $next]}]
        lassign [lindex $points $next] xn yn
        for {set i 0} {$i < $n} {incr i} {
            if {[lindex $inside $i]} { continue }
            lassign [lindex $points $i] x y
            set d [expr {abs($x - $xn) + abs($y - $yn)}]
            if {$d < [lindex $best $i]} { lset best $i $d }
        }
    }
    return $total
}

set ::annotated [dict create]
proc annotate_net {name} {
    set db_net [[ord::get_db_block] findNet $name]
    if {$db_net eq "NULL" || [$db_net getSigType] in {POWER GROUND}} { return 0 }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set driver ""
    set points {}
    set loads {}
    foreach iterm [$db_net getITerms] {
        set box [$iterm getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $pin_name
            set points [linsert $points 0 $point]
        } else {
            lappend points $point
            lappend loads [list $pin_name $point]
        }
    }
    if {$driver eq "" || [llength $points] < 2 || [llength [$db_net getBTerms]]} { return 0 }
    set clock [expr {[$db_net getSigType] eq "CLOCK"}]
    set r_unit 2.07259e-3
    set c_unit [expr {$clock ? 1.44812e-4 : 1.73072e-4}]
    set length [spanning_length $points]
    lassign [lindex $points 0] xd yd
    foreach corner $::corners {
        sta::set_cmd_scene [sta::find_scene $corner]
        set c [expr {$length * $c_unit * [dict get $::capacitance_spread $corner]}]
        set r [expr {$length * $r_unit}]
        sta::set_pi_model $driver [expr {max(1e-9, $c / 2)}] [expr {max(1e-9, $r)}] [expr {max(1e-9, $c / 2)}]
        foreach load $loads {
            lassign $load pin_name point
            lassign $point x y
            set d [expr {abs($x - $xd) + abs($y - $yd)}]
            set elmore [expr {$d * $r_unit * $d * $c_unit * [dict get $::capacitance_spread $corner] / 2}]
            if {[llength [get_pins -quiet $pin_name]]} { sta::set_elmore $driver $pin_name [expr {max(1e-9, $elmore)}] }
        }
    }
    sta::set_cmd_scene [sta::find_scene [lindex $::corners 0]]
    dict set ::annotated $name 1
    return 1
}

proc annotate_unextracted {tag} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set count 0
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)/(\S+)\s*$} $line -> inst_name pin]} { continue }
        set pin_object [sta::find_pin "$inst_name/$pin"]
        if {$pin_object eq "NULL" || $pin_object eq ""} { continue }
        set iterm [sta::sta_to_db_pin $pin_object]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
        incr count [annotate_net [[$iterm getNet] getName]]
    }
    puts [format "annotated %s: %d nets without extracted wires; setup %.3f ns, hold %.3f ns" $tag $count \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}

proc reannotate {tag} {
    set count 0
    foreach name [dict keys $::annotated] { incr count [annotate_net $name] }
    annotate_unextracted $tag
}

set ends [get_pins -quiet {u_core.u_restorer.u_rst_tmpl1.read_data*33*/SCD u_core.u_bist.bist_running*/SCD u_core.u_bist.read_stage*/SCD u_core.u_bist.wait_count*/SCD u_core.u_lookup.u_cmp_state.u_macro/A_DIN[55] u_core.u_lookup.u_cmp_state.u_macro/A_DIN[60] u_core.u_lookup.u_cmp_state.u_macro/A_DIN[54]}]
proc show {tag} {
  foreach p $::ends { puts [format "%s %-60s hold %.4f setup %.4f slew %s" $tag [get_full_name $p] [get_property $p slack_min] [get_property $p slack_max] [get_property $p slew_max]] }
}
show before
set t0 [clock milliseconds]
annotate_unextracted test
puts "took [expr {[clock milliseconds]-$t0}] ms, [dict size $::annotated] nets"
show after
report_checks -path_delay min -corner fast -group_path_count 6 -endpoint_path_count 1 -format end -digits 4
set t0 [clock milliseconds]
annotate_unextracted again
puts "took [expr {[clock milliseconds]-$t0}] ms"
report_check_types -max_slew -max_capacitance -violators -digits 3

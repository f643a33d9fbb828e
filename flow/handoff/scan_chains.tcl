set build $::env(BUILD_DIR)
set out $::env(HANDOFF_DIR)
set top $::env(DESIGN_TOP)

read_db $build/final.odb
source $::env(FLOW_DIR)/scan.tcl
set block [ord::get_db_block]

# TRACING
# A chain is followed from the scan-in pad through the buffers, delay cells and
# inverters that repair put on it, to the next scan input (SCD) or lockup latch D.
proc passes_scan {master} { regexp {^sg13g2_(buf|dlygate|dlyb|inv|clkbuf)} $master }

proc next_elements {net} {
    set found {}
    set frontier [list [list $net 0]]
    for {set depth 0} {$depth < 24 && [llength $frontier]} {incr depth} {
        set next {}
        foreach entry $frontier {
            lassign $entry net inversion
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match sg13g2_sdfrb* $master] && $pin eq "SCD"} {
                    lappend found [list $inst $inversion]
                } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
                    lappend found [list $inst $inversion]
                } elseif {[passes_scan $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [list [$output getNet] [expr {$inversion ^ [string match sg13g2_*inv* $master]}]]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

# The chain end reaches its scan-out pad through the test-mode multiplexer and the
# transmit delay chain.
proc reaches {net target} {
    set seen [dict create [$net getName] 1]
    set frontier [list $net]
    for {set depth 0} {$depth < 24 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq $target} { return 1 }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isPad] || [string match sg13g2_sdfrb* [[$inst getMaster] getName]]} continue
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    set name [[$output getNet] getName]
                    if {[dict exists $seen $name]} continue
                    dict set seen $name 1
                    lappend next [$output getNet]
                }
            }
        }
        set frontier $next
    }
    return 0
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName] has no Q net" }
    return [$iterm getNet]
}

# A clock net is traced back through buffers, inverters and clock gates to the pad it
# enters by, as the stitching does for a flop's CLK pin. A lockup latch is traced from
# its GATE_N pin, which the tree has since moved onto a buffer of its own.
proc element_domain {inst} {
    set domain [clock_domain $inst]
    set net [[ord::get_db_block] findNet [lindex [split $domain :] 0]]
    if {$net eq "NULL" || ![llength [lmap iterm [$net getITerms] { expr {[[[$iterm getInst] getMaster] isPad] ? $iterm : [continue]} }]]} {
        error "the clock of [$inst getName] reaches no pad ($domain)"
    }
    return $domain
}

proc edge {domain} {
    lassign [split $domain :] port inverted
    return [list $port [expr {$inverted ? "fall" : "rise"}]]
}

# FLOW LIST
set listed {}
set handle [open $build/scan_chains.txt]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign [split $line \t] chain position name kind domain
    dict lappend listed $chain [list $name $kind $domain]
}
close $handle

# CHAINS
set mismatches 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set side [expr {$chain < 4 ? "sw" : "rd"}]
    set scan_in "${side}_rxd\[[expr {$chain % 4}]\]"
    set scan_out "${side}_txd\[[expr {$chain % 4}]\]"
    set elements {}
    set net [pad_net $scan_in p2c]
    while {1} {
        set found [next_elements $net]
        if {[llength $found] == 0} break
        if {[llength $found] > 1} {
            error "chain $chain: [llength $found] scan inputs after [$net getName]: [lmap entry $found {[lindex $entry 0] getName}]"
        }
        lassign [lindex $found 0] inst inversion
        if {[llength $elements] > 20000} { error "chain $chain does not end" }
        set kind [expr {[string match scan_lockup_* [$inst getName]] ? "lockup" : "flop"}]
        lappend elements [list [$inst getName] $kind [element_domain $inst] [[$inst getMaster] getName] $inversion]
        set net [output_net $inst]
    }
    if {![llength $elements]} { error "chain $chain: no scan input behind $scan_in" }
    if {![reaches $net [pad_net $scan_out c2p]]} { error "chain $chain: [lindex $elements end 0] does not reach $scan_out" }

    set traced [lmap element $elements {lrange $element 0 2}]
    set expected [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : {}}]
    if {$traced ne $expected} {
        incr mismatches
        for {set i 0} {$i < max([llength $traced], [llength $expected])} {incr i} {
            if {[lindex $traced $i] ne [lindex $expected $i]} {
                puts "chain $chain differs at element $i: netlist [lindex $traced $i 0], flow list [lindex $expected $i 0]"
                break
            }
        }
    }
    dict set chains $chain [list $scan_in $scan_out $elements]
}

# DEFINITION
set handle [open $out/${top}_scan_chains.txt w]
puts $handle "design $top"
puts $handle "test_mode TAP instruction SCAN, IR 0010"
puts $handle "scan_enable sw_rx_dv active high"
puts $handle "reset rst_n active low, held high through shift and capture"
dict for {chain entry} $chains {
    lassign $entry scan_in scan_out elements
    set flops [lsearch -all -inline -index 1 $elements flop]
    set lockups [lsearch -all -inline -index 1 $elements lockup]
    set clocks {}
    foreach element $flops {
        set clock [lindex [edge [lindex $element 2]] 0]
        if {$clock ni $clocks} { lappend clocks $clock }
    }
    puts $handle ""
    puts $handle "chain $chain"
    puts $handle "scan_in $scan_in"
    puts $handle "scan_out $scan_out"
    puts $handle "clocks [join $clocks { }]"
    puts $handle "length [llength $flops]"
    puts $handle "lockup_latches [llength $lockups]"
    puts $handle "# position\tkind\tinstance\tcell\tclock\tactive\tinverted"
    set position 0
    foreach element $elements {
        lassign $element name kind domain master inversion
        lassign [edge $domain] clock active
        if {$kind eq "lockup"} { set active [expr {$active eq "rise" ? "low" : "high"}] }
        puts $handle "$position\t$kind\t$name\t$master\t$clock\t$active\t$inversion"
        if {$kind eq "flop"} { incr position }
    }
    puts $handle "end chain $chain"
    puts "chain $chain: $scan_in to $scan_out, [llength $flops] flops, [llength $lockups] lockup latches, clocks $clocks"
}
close $handle

if {$mismatches} {
    puts "scan chains: $mismatches chains differ from $build/scan_chains.txt"
    exit 1
}
puts "scan chains: every chain matches $build/scan_chains.txt"

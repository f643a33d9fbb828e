set failures 0

proc report {target passed figure} {
    puts [format "%-4s  %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $target $figure]
    if {!$passed} { incr ::failures }
}

proc inform {target figure} {
    puts [format "%-4s  %-34s %s" INFO $target $figure]
}

# A target whose figure cannot be taken fails with the reason.
proc measure {target body} {
    if {[catch {uplevel 1 $body} message]} {
        report $target 0 "cannot measure: $message"
    }
}

proc finish {} {
    if {$::failures} {
        puts "$::checker: $::failures targets fail"
        exit 1
    }
    puts "$::checker: every target passes"
    exit 0
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

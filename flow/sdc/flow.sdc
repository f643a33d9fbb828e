set sdc_mode flow
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] mode_pins.sdc]

# MODE
# Setup repair sees the functional and BIST paths, with test mode off and the BIST
# select free. Hold repair frees test mode too, so that it also sees the shift paths,
# which are not timed for setup at the core clock. Sign-off holds each mode apart.
set_case_analysis 0 $test_mode_pin

# TAP OUTPUT
# tdo misses in the pad's own delay after a falling-edge launch, which repair cannot
# change, and an endpoint it cannot fix stops setup repair for every other path.
# Sign-off still times it in tap mode.
set_false_path -setup -to [get_ports tdo]

# SLEW
# The Liberty limit of 2.5 ns lets repair leave 2 ns edges on long data nets, each
# worth more than a nanosecond of delay. Repair holds data nets to 1 ns instead.
set_max_transition 1.0 [current_design]

# TRANSMIT PINS
# A session with both corners mixes them in the forwarded clocks' latencies, so repair
# would chase misses that one corner alone never shows, and before the tree the strobe
# lacks its own pad delay. The transmit pins are judged one corner at a time and
# balanced by hand, and the flow leaves them out. Their chain ends are held to 40 ns by
# the capture mode.
set_false_path -to [get_ports {sw_txd[*] sw_tx_en rd_txd[*] rd_tx_en}]

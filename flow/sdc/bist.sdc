set sdc_mode bist
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] mode_pins.sdc]

# MODE
# Memory test: the engine has the SRAMs on their BIST ports, and the TAP holds the
# BIST_RUN instruction, so test mode stays off.
set_case_analysis 1 $bist_enable_pin
set_case_analysis 0 $test_mode_pin

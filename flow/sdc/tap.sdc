set sdc_mode tap
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] mode_pins.sdc]

# MODE
# TAP access with the core running: any instruction but SCAN, so test mode is off.
set_case_analysis 0 $test_mode_pin

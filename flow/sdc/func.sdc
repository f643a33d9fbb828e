set sdc_mode func
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] mode_pins.sdc]

# MODE
# Functional operation: the TAP holds test mode off, so scan_en is low too, and the
# BIST engine leaves the SRAMs on their functional ports.
set_case_analysis 0 $test_mode_pin
set_case_analysis 0 $bist_enable_pin

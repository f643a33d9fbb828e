set sdc_mode shift
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] mode_pins.sdc]

# MODE
# Scan shift: the SCAN instruction holds test mode, and scan_en follows the sw_rx_dv pin.
set_case_analysis 1 $test_mode_pin
set_case_analysis 1 [get_ports sw_rx_dv]

# RESET
# In test mode rst_n drives every asynchronous reset directly, and the tester holds it
# high through shift and capture.
set_case_analysis 1 [get_ports rst_n]

set sdc_mode capture
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] mode_pins.sdc]

# MODE
# Launch-on-capture at speed: test mode on, and the tester drops sw_rx_dv (scan_en).
set_case_analysis 1 $test_mode_pin
set_case_analysis 0 [get_ports sw_rx_dv]

# RESET
# In test mode rst_n drives every asynchronous reset directly, and the tester holds it
# high through shift and capture.
set_case_analysis 1 [get_ports rst_n]

# SCAN OUTPUTS
# In test mode the low four bits of each transmit bus carry the chain ends, which the
# tester strobes only while shifting at 40 ns, so capture bounds them by that period.
set_max_delay 40.0 -ignore_clock_latency -to [get_ports {sw_txd[0] sw_txd[1] sw_txd[2] sw_txd[3] rd_txd[0] rd_txd[1] rd_txd[2] rd_txd[3]}]

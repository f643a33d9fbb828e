# The flow times every mode pin free, so that repair sees the shift paths for hold
# and the BIST paths for setup. Sign-off holds them per mode.
set sdc_mode flow
source [file join [file dirname [info script]] common.sdc]

# A session with both corners mixes them in the forwarded clocks' latencies, and hold
# repair then strings delay cells ahead of the transmit pins. Their hold is judged one
# corner at a time and balanced by hand, so the flow leaves it out.
set_false_path -hold -to [get_ports {sw_txd[*] sw_tx_en rd_txd[*] rd_tx_en}]

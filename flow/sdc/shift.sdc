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

# SCAN FLOP DATA INPUTS
# With scan_en high every scan flop loads SCD, but the kit's Liberty checks hold at D
# whatever SCE is, and paths into D from other clocks miss it. Hold is cut from the
# registers to D of those flops whose SCE the case analysis above holds at 1. They
# are found from the registers of the netlist as read, so the list follows each
# rebuild. Paths from the ports keep their hold check, as does setup at D and both
# checks at SCD.
set held_data_pins {}
foreach register [all_registers -edge_triggered] {
    set enable [get_pins -of_objects $register -filter "lib_pin_name==SCE"]
    if {[llength $enable] && [sta::pin_sim_logic_value $enable] eq "1"} {
        lappend held_data_pins {*}[get_pins -of_objects $register -filter "lib_pin_name==D"]
    }
}
if {[llength $held_data_pins] == 0} {
    error "shift.sdc: no scan flop has SCE held at 1"
}
set_false_path -hold -from [all_registers -clock_pins] -to $held_data_pins

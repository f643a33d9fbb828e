# Mode nets are the outputs of single registers: test mode in the TAP, the SRAM
# BIST select in the BIST engine.
set test_mode_pin [get_pins {u_core.u_tap.test_mode*/Q}]
set bist_enable_pin [get_pins {u_core.u_bist.bist_enable*/Q}]

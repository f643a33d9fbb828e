# The mode file that sources this one sets sdc_mode.
set shift [expr {$sdc_mode eq "shift"}]

# CLOCKS
# In scan shift the tester drives all four source clocks at 40 ns, in phase.
set core_period [expr {$shift ? 40.0 : 7.5}]
set port_period [expr {$shift ? 40.0 : 10.0}]
set tck_period 40.0
create_clock -name clk_core -period $core_period [get_ports clk]
create_clock -name clk_sw -period $port_period [get_ports sw_rx_clk]
create_clock -name clk_rd -period $port_period [get_ports rd_rx_clk]
create_clock -name clk_tck -period $tck_period [get_ports tck]

# The forwarded clocks leave inverted on their own pads, rising on the port clock's fall.
create_generated_clock -name clk_sw_tx -source [get_ports sw_rx_clk] -divide_by 1 -invert [get_ports sw_tx_clk]
create_generated_clock -name clk_rd_tx -source [get_ports rd_rx_clk] -divide_by 1 -invert [get_ports rd_tx_clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks {clk_sw clk_rd clk_tck clk_sw_tx clk_rd_tx}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The forwarded edge comes from the port clock's fall and the data from its rise, so
# the port clock's high time counts against the transmit window. The interface allows
# 0.3 ns either side of half the period, which is added to the checks from each port
# clock to its forwarded clock. The fall also passes the input pad, whose delay follows
# the board edge, held to 0.8 to 1.2 ns on the clock pins.
set_clock_uncertainty -setup 0.6 -from [get_clocks clk_sw] -to [get_clocks clk_sw_tx]
set_clock_uncertainty -setup 0.6 -from [get_clocks clk_rd] -to [get_clocks clk_rd_tx]
set_clock_uncertainty -hold 0.35 -from [get_clocks clk_sw] -to [get_clocks clk_sw_tx]
set_clock_uncertainty -hold 0.35 -from [get_clocks clk_rd] -to [get_clocks clk_rd_tx]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
# Inputs arrive with a 1 ns board edge, and every output drives 8 pF.
set_input_transition 1.0 [all_inputs]
set_input_transition -min 0.8 [get_ports {sw_rx_clk rd_rx_clk}]
set_input_transition -max 1.2 [get_ports {sw_rx_clk rd_rx_clk}]
set_load 8.0 [all_outputs]

# LIMITS
# The SRAM Liberty states its read data load limit in farads where the file's unit is
# pF, so those pins are held to this design limit instead.
set_max_capacitance 0.5 [current_design]

# SWITCH PORT
# Budgets count at the pins. Outputs are timed against the forwarded clock on sw_tx_clk.
set switch_inputs [get_ports {sw_rxd[*] sw_rx_dv}]
set switch_outputs [get_ports {sw_txd[*] sw_tx_en}]
if {$shift} {
    set_input_delay -clock clk_sw -max 16.0 $switch_inputs
    set_input_delay -clock clk_sw -min 0.0 $switch_inputs
    set_output_delay -clock clk_sw_tx -max 16.0 $switch_outputs
    set_output_delay -clock clk_sw_tx -min 0.0 $switch_outputs
} else {
    set_input_delay -clock clk_sw -max 4.0 $switch_inputs
    set_input_delay -clock clk_sw -min 1.0 $switch_inputs
    set_output_delay -clock clk_sw_tx -max 4.5 $switch_outputs
    set_output_delay -clock clk_sw_tx -min -1.0 $switch_outputs
}

# RADIO PORT
set radio_inputs [get_ports {rd_rxd[*] rd_rx_dv}]
set radio_outputs [get_ports {rd_txd[*] rd_tx_en}]
if {$shift} {
    set_input_delay -clock clk_rd -max 16.0 $radio_inputs
    set_input_delay -clock clk_rd -min 0.0 $radio_inputs
    set_output_delay -clock clk_rd_tx -max 16.0 $radio_outputs
    set_output_delay -clock clk_rd_tx -min 0.0 $radio_outputs
} else {
    set_input_delay -clock clk_rd -max 5.0 $radio_inputs
    set_input_delay -clock clk_rd -min 1.0 $radio_inputs
    set_output_delay -clock clk_rd_tx -max 4.5 $radio_outputs
    set_output_delay -clock clk_rd_tx -min -1.0 $radio_outputs
}

# SPI AND RESET
# These pins are sampled by clk_core and take 40% of its period.
set core_inputs [get_ports {spi_sclk spi_cs_n spi_mosi rst_n}]
set_input_delay -clock clk_core -max [expr {0.4 * $core_period}] $core_inputs
set_input_delay -clock clk_core -min 0.0 $core_inputs
set_output_delay -clock clk_core -max [expr {0.4 * $core_period}] [get_ports spi_miso]
set_output_delay -clock clk_core -min 0.0 [get_ports spi_miso]

# spi_miso moves 3 to 4 core cycles (30 ns) after the spi_sclk fall at the pin and
# the master samples it 50 ns after that fall at 10 MHz. Two core cycles less the
# output delay (15 - 3.0 = 12 ns) bring the pin within 42 ns of the fall and leave
# 8 ns for the board and the master's setup. The slave holds every value for at
# least two core cycles (an assertion in the SPI slave checks it), so the path is
# a multicycle of two.
if {!$shift} {
    set_multicycle_path -setup 2 -to [get_ports spi_miso]
    set_multicycle_path -hold 1 -to [get_ports spi_miso]
}

# TAP
# tdo is launched on the falling TCK edge by the TAP itself.
set tap_inputs [get_ports {tms tdi trst_n}]
set_input_delay -clock clk_tck -max [expr {0.4 * $tck_period}] $tap_inputs
set_input_delay -clock clk_tck -min 0.0 $tap_inputs
set_output_delay -clock clk_tck -max [expr {0.4 * $tck_period}] [get_ports tdo]
set_output_delay -clock clk_tck -min 0.0 [get_ports tdo]

# CLOCK CROSSINGS
# The four clock families are asynchronous outside scan shift. Every crossing passes a
# synchronizer, a Gray-coded FIFO pointer or a FIFO word held behind one, so its delay
# is bounded by the faster period of the pair without clock latency, and hold is not
# checked across it.
if {!$shift} {
    set families {{clk_core} {clk_sw clk_sw_tx} {clk_rd clk_rd_tx} {clk_tck}}
    foreach launch $families {
        foreach capture $families {
            if {$launch eq $capture} continue
            set bound [expr {min([get_property [get_clocks [lindex $launch 0]] period], [get_property [get_clocks [lindex $capture 0]] period])}]
            set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
            set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }

    # SCAN INPUTS
    # Outside shift the scan enable is held low, so no flop samples its scan data input,
    # but the Liberty times that input whatever the enable. Each scan-in pin reaches the
    # first flop of its chain through the delay that shift hold needs (about 4 ns at the
    # slow corner), which neither the 7.5 ns bound of a crossing into the core clock nor
    # the port period has room for after a 5 ns input budget. A crossing must keep a
    # bound, so those eight pins are bounded by the 40 ns shift period, the only mode in
    # which they are sampled. They are found from the pads through buffers and delay
    # cells, and the exception names only them, so that the scan-in ports keep their
    # functional input budgets.
    set chain_heads {}
    foreach pad {u_pad_sw_rxd0 u_pad_sw_rxd1 u_pad_sw_rxd2 u_pad_sw_rxd3 u_pad_rd_rxd0 u_pad_rd_rxd1 u_pad_rd_rxd2 u_pad_rd_rxd3} {
        set drivers [get_pins $pad/p2c]
        while {[llength $drivers]} {
            set next {}
            foreach load [get_pins -of_objects [get_nets -of_objects $drivers] -filter "direction==input"] {
                set cell [get_cells -of_objects $load]
                if {[string match */SCD [get_full_name $load]]} {
                    lappend chain_heads $load
                } elseif {[regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction==output"]
                }
            }
            set drivers $next
        }
    }
    if {[llength $chain_heads]} {
        set_max_delay 40.0 -ignore_clock_latency -to $chain_heads
    }

    # RESET CROSSINGS
    # A core reset or soft reset asserts the port-side reset synchronizers asynchronously,
    # and their own two flops release it, so a late arrival only delays the release by one
    # port cycle. These paths are bounded by the destination period instead of the 7.5 ns
    # of the pair. Synthesis merges equal synchronizers across the FIFOs, so they are found
    # by clock rather than by name.
    foreach clock {clk_sw clk_rd} {
        set port_side_syncs {}
        foreach pin [all_registers -clock [get_clocks $clock] -async_pins] {
            if {[string match *reset_sync.sync_reg_stage* [get_full_name $pin]]} { lappend port_side_syncs $pin }
        }
        set_max_delay [get_property [get_clocks $clock] period] -ignore_clock_latency \
            -from [get_clocks clk_core] -to $port_side_syncs
    }
}

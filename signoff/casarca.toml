include = "signoff/casarca.limits.toml"
design = "design.json"

[files]
synth = "build/casarca/synth.v"
odb = "build/casarca/final.odb"
gds = "build/casarca/final.gds"

# CORNERS
# The kit's corners, with the pad library of each.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["flow/sdc/tap.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.sv"]

[[timing.macro_pin]]
name = ["*.u_macro/A_DOUT*"]
reason = "the 256x64 Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a file whose unit is the pF, which no load meets; its delay tables end at 0.064 pF"

[[timing.macro_pin]]
name = ["u_pad_sw_tx*/pad", "u_pad_rd_tx*/pad", "u_pad_spi_miso/pad", "u_pad_tdo/pad"]
reason = "output pads drive the 8 pF board load, above the 0.7 to 2.6 pF that their Liberty limits state, while their delay tables reach 10 to 30 pF"

# SCAN
[[inserted]]
hold = { "sg13g2_sdf*/SCE" = 0 }
ports = ["sw_txd[0]", "sw_txd[1]", "sw_txd[2]", "sw_txd[3]", "rd_txd[0]", "rd_txd[1]", "rd_txd[2]", "rd_txd[3]"]
stage = "layout"
reason = "scan flops, eight chains and lockup latches are added after synthesis. Only the scan flops' SCE pins are held low. The TAP can then enter test mode in both designs, and the two clock gates keep the scan enable that the RTL gives them. In test mode the low four bits of each transmit bus carry the chain ends, which the RTL ties low, so those bits are not compared"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_*_port.u_*.u_fifo.wr_gray", "u_core.u_*_port.u_*.u_fifo.wr_binary", "u_core.u_*_port.u_*.u_fifo.rd_gray", "u_core.u_*_port.u_*.u_fifo.rd_binary"]
reason = "Gray-coded FIFO pointers, each bit through its own two-flop synchronizer. The top bit of a Gray count equals the binary count's, so synthesis keeps one register for both."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_*_port.u_*.u_fifo.wr_alive", "u_core.u_*_port.u_*.u_fifo.rd_alive"]
reason = "each side of a FIFO tells the other that it is out of reset, through a two-flop synchronizer. A port's two FIFOs share their reset, so synthesis keeps one of their equal alive registers, from either FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.bist_request", "u_core.u_bist.bist_done", "u_core.u_bist.bist_fail", "u_core.u_bist.bist_fail_map", "u_core.u_bist.bist_running"]
reason = "the BIST request enters clk_core, and the BIST status enters TCK, each bit through its own synchronizer. The engine changes the status bits two core cycles apart (fail and the map before done rises, running after it) and holds them until the next run, so a capture never shows done with a result that is not final"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.core_ready"]
reason = "the core tells each port's receiver that it is out of reset and swept, through a two-flop synchronizer in the port's domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_*_port.u_rx.frame_open"]
reason = "each port's receiver tells the BIST drain in clk_core that a frame it admitted is still being written, through a two-flop synchronizer. The flag falls one port cycle after the frame's last FIFO write, so the write pointer's synchronizer has delivered that write by the time the flag reads low"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "SPI pins are sampled by clk_core through a two-flop synchronizer, since SCK is no clock of the chip"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_*_port.u_*.u_fifo.storage"]
reason = "FIFO words are written in one domain and read in the other only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist", "tap"]
reason = "the reset pin is asserted asynchronously and released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["u_core.*"]
to = ["sw_txd", "rd_txd"]
modes = ["capture"]
reason = "in test mode the low four bits of each transmit bus carry the scan chain ends, which the tester strobes only while shifting"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
reason = "the TAP reset is asserted asynchronously and released through a two-flop synchronizer on TCK"

[[crossing]]
scheme = "reset"
from = ["u_core.u_core_reset_sync.sync_reg_stage2", "u_core.u_*_port.u_port_reset_sync.sync_reg_stage2", "u_core.u_regs.soft_reset_switch", "u_core.u_regs.soft_reset_radio"]
reason = "a reset from either side of a FIFO, or a soft reset from the register block, asserts the other side asynchronously and is released by that side's own synchronizer"

# POWER
# Feed points are the ring straps at the core supply pads, where the pad ring's rail
# joins the core ring (flow/power_sources.tcl lists them from the floorplan).
[power]
sources.VDD = [["TopMetal2", 1219.99, 2566.34], ["TopMetal2", 1507.49, 284.17], ["TopMetal2", 1682.49, 284.17], ["TopMetal2", 1732.49, 284.17], ["TopMetal2", 2073.34, 1260.99], ["TopMetal2", 2073.34, 1442.99], ["TopMetal2", 286.67, 1533.99], ["TopMetal2", 286.67, 1715.99], ["TopMetal2", 607.50, 284.17], ["TopMetal2", 782.50, 284.17], ["TopMetal2", 832.50, 284.17], ["TopMetal2", 980.00, 2566.34]]
sources.VSS = [["TopMetal2", 1024.15, 304.17], ["TopMetal2", 1074.15, 304.17], ["TopMetal2", 1110.00, 2543.00], ["TopMetal2", 1171.65, 2551.34], ["TopMetal2", 1191.65, 2551.34], ["TopMetal2", 1246.65, 2546.34], ["TopMetal2", 1291.65, 2551.34], ["TopMetal2", 1311.65, 2551.34], ["TopMetal2", 1366.65, 2546.34], ["TopMetal2", 1749.15, 304.17], ["TopMetal2", 1781.65, 301.67], ["TopMetal2", 1801.65, 301.67], ["TopMetal2", 1861.65, 306.67], ["TopMetal2", 1924.15, 304.17], ["TopMetal2", 1974.15, 304.17], ["TopMetal2", 2053.34, 1105.65], ["TopMetal2", 2053.34, 1196.65], ["TopMetal2", 2053.34, 1287.65], ["TopMetal2", 306.67, 1378.65], ["TopMetal2", 306.67, 1469.65], ["TopMetal2", 306.67, 1560.65], ["TopMetal2", 849.15, 304.17], ["TopMetal2", 881.65, 301.67], ["TopMetal2", 901.65, 301.67], ["TopMetal2", 961.65, 306.67]]

==============================
Casarca-HCE integration notes
==============================

Casarca-HCE is delivered as one flat chip level, ``casarca``, in IHP SG13G2: a
pad ring of 69 pads with bond pads, a seal ring, metal and active fill, and a
core of 1650.24 x 2143.26 um in a die of 2360.64 x 2853.90 um. These notes are
for the chip and board team that takes the block. Pin functions, registers and
frame formats are defined in the interface specification, and the design in
the specification.

The views are built with ``make handoff`` from the final database and the
sign-off folder of ``make signoff``. The target starts no flow stage: it stops
when an input is missing, or when the sign-off folder was made from another
database. Every view is then read back by a tool other than its writer, and the
target fails when a read fails.

Views
=====

The views are written into ``build/casarca/handoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Written by
     - Read back by
   * - ``casarca.gds``
     - sealed, filled chip as signed off (copy of the final GDS)
     - KLayout (flow)
     - KLayout: one top cell, extent, TopMetal2 and passivation opening at
       every bond pad
   * - ``casarca.lef``
     - abstract: outline, one pin for each port on its bond pads (Metal2 to
       TopMetal2), a supply port for each supply bond pad, obstructions on every
       routing layer with the bond pads cut out of TopMetal2
     - OpenROAD, from the final database
     - KLayout: outline against the DEF die, pin names against the pinout, a
       pin over each bond pad
   * - ``casarca_<corner>.lib``
     - timing model at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``
     - OpenSTA ``write_timing_model`` in OpenROAD, one session per corner, with
       the extracted parasitics and the functional mode
     - OpenSTA: pins against the Ports table of the interface specification,
       linked and timed in a board netlist
   * - ``casarca.v``
     - final netlist without supply connections (copy of the flow's)
     - OpenROAD
     - OpenSTA, linked for every SDC read
   * - ``casarca_pg.v``
     - final netlist with supply connections
     - OpenROAD
     - Python: the same cells as ``casarca.v``, and ``VDD`` and ``VSS`` on
       every standard cell
   * - ``casarca_<corner>.spef``
     - extracted parasitics with the kit's OpenRCX rules, as the sign-off
       extracted them
     - OpenRCX in the sign-off
     - OpenSTA: every driver annotated but the ports, the pad pins on the port
       nets and the clock tree's dummy loads
   * - ``casarca_<mode>.sdc``
     - constraints of ``func``, ``shift``, ``capture``, ``bist`` and ``tap``,
       flattened after the mode's files were read on the final database
     - OpenSTA ``write_sdc`` in OpenROAD
     - OpenSTA against the netlist and SPEF: every mode at the slow corner,
       ``func`` at all three
   * - ``casarca_scan_chains.txt``
     - the eight chains with scan-in and scan-out pin, clocks, length, lockup
       latches and the ordered cells
     - OpenROAD, traced from the scan-in pads through the netlist and compared
       with the flow's chain list
     - Python: every cell in the netlist with its cell type, lengths, spread
   * - ``pinout.tsv``
     - pads by side and order with cell, port and bond pad centre
     - OpenROAD
     - KLayout (with the LEF and GDS)

The sign-off extracts the routed wires once and writes the SPEF of each corner
with its capacitance unit scaled (``*C_UNIT`` 1.12 pF at the slow corner, 1 pF
at the typical and 0.88 pF at the fast one). Resistance is not scaled.

The timing model relates each output to the clock pin that launches it. The
forwarded clocks are removed from the constraints before the model is written,
because the writer relates a generated clock's output to that output itself,
and readers drop such arcs. ``sw_tx_clk`` and ``rd_tx_clk`` therefore carry
arcs from ``sw_rx_clk`` and ``rd_rx_clk``, and the transmit data is related to
those clocks too.

A read-back was seen to fail on a broken view: a LEF cut inside a pin made the
KLayout read-back stop with ``Unexpected end of file (inside MACRO/PIN/PORT)``,
and an SDC that does not exist or names a pin the netlist lacks made the
OpenSTA read-back exit with an error. On run 18's database the supply netlist
failed its read-back, because 15 hold cells there were on no supply net (the
fault that the sign-off's grid check also reported). On release runs 27 and 32's
databases every view reads back (``HANDOFF PASS``).

Pinout
======

The table is written from the pad order of the floorplan and from the final
database, with the functions of the interface specification. West and east run
from south to north, north and south from west to east. Every signal pad takes
its IO supply from IOVDD and its core side from VDD. Input pads are
``sg13g2_IOPadIn``, the port outputs ``sg13g2_IOPadOut30mA``, and
``spi_miso`` and ``tdo`` are tri-state ``sg13g2_IOPadTriOut30mA``.

.. begin pinout, written by flow/handoff/integration_tables.py

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 6 8 24 14 12

   * - Side, order
     - Port
     - Cell
     - Dir
     - Supply
     - Function
     - Test mode
     - Bond pad centre (um)
   * - west 1
     - ``sw_txd[0]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - IOVDD, VDD
     - restored frames to the switch
     - scan out, chain 0
     - 105.000, 371.000
   * - west 2
     - ``sw_txd[1]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - IOVDD, VDD
     - restored frames to the switch
     - scan out, chain 1
     - 105.000, 462.000
   * - west 3
     - ``sw_txd[2]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - IOVDD, VDD
     - restored frames to the switch
     - scan out, chain 2
     - 105.000, 553.000
   * - west 4
     - ``sw_txd[3]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - IOVDD, VDD
     - restored frames to the switch
     - scan out, chain 3
     - 105.000, 644.000
   * - west 5
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - supply
     - IOVSS
     - pad ground
     - as functional
     - 105.000, 735.000
   * - west 6
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - supply
     - IOVDD
     - pad supply, 3.3 V
     - as functional
     - 105.000, 826.000
   * - west 7
     - ``sw_txd[4]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - IOVDD, VDD
     - restored frames to the switch
     - functional values
     - 105.000, 917.000
   * - west 8
     - ``sw_txd[5]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - IOVDD, VDD
     - restored frames to the switch
     - functional values
     - 105.000, 1008.000
   * - west 9
     - ``sw_txd[6]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - IOVDD, VDD
     - restored frames to the switch
     - functional values
     - 105.000, 1099.000
   * - west 10
     - ``sw_txd[7]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - IOVDD, VDD
     - restored frames to the switch
     - functional values
     - 105.000, 1190.000
   * - west 11
     - ``sw_tx_en``
     - ``sg13g2_IOPadOut30mA``
     - out
     - IOVDD, VDD
     - restored frames to the switch
     - held 0
     - 105.000, 1281.000
   * - west 12
     - ``sw_tx_clk``
     - ``sg13g2_IOPadOut30mA``
     - out
     - IOVDD, VDD
     - forwarded ``sw_rx_clk``, inverted
     - as functional
     - 105.000, 1372.000
   * - west 13
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - supply
     - VSS
     - core ground
     - as functional
     - 105.000, 1463.000
   * - west 14
     - ``sw_rx_clk``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - switch port clock, 100 MHz
     - as functional
     - 105.000, 1554.000
   * - west 15
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - supply
     - VDD
     - core supply, 1.2 V
     - as functional
     - 105.000, 1645.000
   * - west 16
     - ``sw_rx_dv``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - frames from the switch
     - ``scan_en``
     - 105.000, 1736.000
   * - west 17
     - ``sw_rxd[0]``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - frames from the switch
     - scan in, chain 0
     - 105.000, 1827.000
   * - west 18
     - ``sw_rxd[1]``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - frames from the switch
     - scan in, chain 1
     - 105.000, 1918.000
   * - west 19
     - ``sw_rxd[2]``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - frames from the switch
     - scan in, chain 2
     - 105.000, 2009.000
   * - west 20
     - ``sw_rxd[3]``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - frames from the switch
     - scan in, chain 3
     - 105.000, 2100.000
   * - west 21
     - ``sw_rxd[4]``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - frames from the switch
     - as functional
     - 105.000, 2191.000
   * - west 22
     - ``sw_rxd[5]``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - frames from the switch
     - as functional
     - 105.000, 2282.000
   * - west 23
     - ``sw_rxd[6]``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - frames from the switch
     - as functional
     - 105.000, 2373.000
   * - west 24
     - ``sw_rxd[7]``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - frames from the switch
     - as functional
     - 105.000, 2464.000
   * - east 1
     - ``rd_rxd[0]``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - link frames from the radio
     - scan in, chain 4
     - 2255.000, 371.000
   * - east 2
     - ``rd_rxd[1]``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - link frames from the radio
     - scan in, chain 5
     - 2255.000, 462.000
   * - east 3
     - ``rd_rxd[2]``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - link frames from the radio
     - scan in, chain 6
     - 2255.000, 553.000
   * - east 4
     - ``rd_rxd[3]``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - link frames from the radio
     - scan in, chain 7
     - 2255.000, 644.000
   * - east 5
     - ``rd_rxd[4]``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - link frames from the radio
     - as functional
     - 2255.000, 735.000
   * - east 6
     - ``rd_rxd[5]``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - link frames from the radio
     - as functional
     - 2255.000, 826.000
   * - east 7
     - ``rd_rxd[6]``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - link frames from the radio
     - as functional
     - 2255.000, 917.000
   * - east 8
     - ``rd_rxd[7]``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - link frames from the radio
     - as functional
     - 2255.000, 1008.000
   * - east 9
     - ``rd_rx_dv``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - link frames from the radio
     - as functional
     - 2255.000, 1099.000
   * - east 10
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - supply
     - VSS
     - core ground
     - as functional
     - 2255.000, 1190.000
   * - east 11
     - ``rd_rx_clk``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - radio port clock, 100 MHz
     - as functional
     - 2255.000, 1281.000
   * - east 12
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - supply
     - VDD
     - core supply, 1.2 V
     - as functional
     - 2255.000, 1372.000
   * - east 13
     - ``rd_tx_clk``
     - ``sg13g2_IOPadOut30mA``
     - out
     - IOVDD, VDD
     - forwarded ``rd_rx_clk``, inverted
     - as functional
     - 2255.000, 1463.000
   * - east 14
     - ``rd_tx_en``
     - ``sg13g2_IOPadOut30mA``
     - out
     - IOVDD, VDD
     - link frames to the radio
     - held 0
     - 2255.000, 1554.000
   * - east 15
     - ``rd_txd[0]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - IOVDD, VDD
     - link frames to the radio
     - scan out, chain 4
     - 2255.000, 1645.000
   * - east 16
     - ``rd_txd[1]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - IOVDD, VDD
     - link frames to the radio
     - scan out, chain 5
     - 2255.000, 1736.000
   * - east 17
     - ``rd_txd[2]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - IOVDD, VDD
     - link frames to the radio
     - scan out, chain 6
     - 2255.000, 1827.000
   * - east 18
     - ``rd_txd[3]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - IOVDD, VDD
     - link frames to the radio
     - scan out, chain 7
     - 2255.000, 1918.000
   * - east 19
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - supply
     - IOVSS
     - pad ground
     - as functional
     - 2255.000, 2009.000
   * - east 20
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - supply
     - IOVDD
     - pad supply, 3.3 V
     - as functional
     - 2255.000, 2100.000
   * - east 21
     - ``rd_txd[4]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - IOVDD, VDD
     - link frames to the radio
     - functional values
     - 2255.000, 2191.000
   * - east 22
     - ``rd_txd[5]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - IOVDD, VDD
     - link frames to the radio
     - functional values
     - 2255.000, 2282.000
   * - east 23
     - ``rd_txd[6]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - IOVDD, VDD
     - link frames to the radio
     - functional values
     - 2255.000, 2373.000
   * - east 24
     - ``rd_txd[7]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - IOVDD, VDD
     - link frames to the radio
     - functional values
     - 2255.000, 2464.000
   * - north 1
     - ``spi_sclk``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - SPI slave, mode 0, at most 10 MHz
     - as functional
     - 400.000, 2748.000
   * - north 2
     - ``spi_cs_n``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - SPI slave, mode 0, at most 10 MHz
     - as functional
     - 520.000, 2748.000
   * - north 3
     - ``spi_mosi``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - SPI slave, mode 0, at most 10 MHz
     - as functional
     - 640.000, 2748.000
   * - north 4
     - ``spi_miso``
     - ``sg13g2_IOPadTriOut30mA``
     - out, tri-state
     - IOVDD, VDD
     - tri-state, driven while ``spi_cs_n`` is low
     - as functional
     - 760.000, 2748.000
   * - north 5
     - ``rst_n``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - chip reset, active low
     - drives every asynchronous reset directly (synchronizers bypassed), held high by the tester through shift and capture
     - 880.000, 2748.000
   * - north 6
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - supply
     - IOVDD
     - pad supply, 3.3 V
     - as functional
     - 1000.000, 2748.000
   * - north 7
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - supply
     - VDD
     - core supply, 1.2 V
     - as functional
     - 1120.000, 2748.000
   * - north 8
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - supply
     - VSS
     - core ground
     - as functional
     - 1240.000, 2748.000
   * - north 9
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - supply
     - IOVSS
     - pad ground
     - as functional
     - 1360.000, 2748.000
   * - north 10
     - ``trst_n``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - IEEE 1149.1 TAP, 25 MHz
     - as functional
     - 1480.000, 2748.000
   * - north 11
     - ``tms``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - IEEE 1149.1 TAP, 25 MHz
     - as functional
     - 1600.000, 2748.000
   * - north 12
     - ``tdi``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - IEEE 1149.1 TAP, 25 MHz
     - as functional
     - 1720.000, 2748.000
   * - north 13
     - ``tck``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - IEEE 1149.1 TAP, 25 MHz
     - as functional
     - 1840.000, 2748.000
   * - north 14
     - ``tdo``
     - ``sg13g2_IOPadTriOut30mA``
     - out, tri-state
     - IOVDD, VDD
     - tri-state, driven in Shift-IR and Shift-DR
     - as functional
     - 1960.000, 2748.000
   * - south 1
     - ``clk``
     - ``sg13g2_IOPadIn``
     - in
     - IOVDD, VDD
     - core clock, 133.33 MHz
     - as functional
     - 505.000, 105.000
   * - south 2
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - supply
     - VDD
     - core supply, 1.2 V
     - as functional
     - 730.000, 105.000
   * - south 3
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - supply
     - VSS
     - core ground
     - as functional
     - 955.000, 105.000
   * - south 4
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - supply
     - IOVDD
     - pad supply, 3.3 V
     - as functional
     - 1180.000, 105.000
   * - south 5
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - supply
     - IOVSS
     - pad ground
     - as functional
     - 1405.000, 105.000
   * - south 6
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - supply
     - VDD
     - core supply, 1.2 V
     - as functional
     - 1630.000, 105.000
   * - south 7
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - supply
     - VSS
     - core ground
     - as functional
     - 1855.000, 105.000

.. end pinout

Clocks and resets
=================

All four source clocks are asynchronous to each other. Each forwarded clock is
taken from the receive clock of its port, and its sense and the edge that
launches transmit data are given in the interface specification (Ports).

.. list-table::
   :header-rows: 1

   * - Clock (SDC)
     - Pin
     - Frequency
     - Domain
   * - ``clk_core``
     - ``clk``
     - 133.33 MHz (7.5 ns)
     - parser, lookup, builder, restorer, SPI and registers, BIST
   * - ``clk_sw``
     - ``sw_rx_clk``
     - 100 MHz within 100 ppm
     - switch port
   * - ``clk_rd``
     - ``rd_rx_clk``
     - 100 MHz within 100 ppm
     - radio port
   * - ``clk_tck``
     - ``tck``
     - 25 MHz
     - TAP
   * - ``clk_sw_tx``, ``clk_rd_tx``
     - ``sw_tx_clk``, ``rd_tx_clk``
     - 100 MHz, forwarded
     - transmit data of each port

In scan shift the tester drives all four source clocks at 40 ns, in phase.

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in each of the core, switch and radio domains, so each of those
clocks must run for the release to take effect. ``trst_n`` is released through
a two-flop synchronizer on TCK. After a core reset the core sweeps both state
banks (256 core cycles), and neither receive path accepts a frame until the
sweep ends, and then only from a frame start. Frames sent in the quiet time
that follows (register QUIET, about 1 ms by default) are raw.

A reset of one domain alone has these effects at the ports:

.. list-table::
   :header-rows: 1

   * - Reset
     - At the ports
   * - core (``rst_n`` or CONTROL[0])
     - Receive frames on ``sw_rxd`` and ``rd_rxd`` are ignored until the sweep
       ends, and a frame in progress is ignored to its end. ``rst_n`` also
       resets the SPI slave and the registers (counters cleared), CONTROL[0]
       leaves the SPI transaction that wrote it to complete.
   * - switch port (CONTROL[1])
     - A frame on ``sw_tx`` is cut (``sw_tx_en`` drops). A switch frame not yet
       complete in the core leaves on ``rd_tx`` as a link frame with an inverted
       CRC.
   * - radio port (CONTROL[2])
     - A link frame on ``rd_tx`` is cut. A link frame being restored leaves on
       ``sw_tx`` with an inverted FCS.
   * - TAP (``trst_n`` or Test-Logic-Reset)
     - IR is IDCODE, test mode and the BIST request are cleared, and ``tdo`` is
       not driven. A BIST run already started completes and its result is held.

Board timing
============

Budgets are at the pins. Input delays count from the receive clock edge, output
delays from the forwarded clock's rising edge. Every input is timed with a 1 ns
edge and no driving cell, and every output drives 8 pF.

.. list-table::
   :header-rows: 1

   * - Pins
     - Budget
     - Load
   * - ``sw_rxd``, ``sw_rx_dv``
     - valid 4.0 ns after the ``sw_rx_clk`` edge (max) until 1.0 ns after the
       next edge (min)
     - 1 ns input edge
   * - ``rd_rxd``, ``rd_rx_dv``
     - valid 5.0 ns after the ``rd_rx_clk`` edge (max) until 1.0 ns after the
       next edge (min)
     - 1 ns input edge
   * - ``sw_txd``, ``sw_tx_en``, ``rd_txd``, ``rd_tx_en``
     - valid 4.5 ns before the next forwarded rising edge, held 1.0 ns after
       it
     - 8 pF
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``rst_n``
     - 40% of the core period (3.0 ns) from ``clk``
     - 1 ns input edge
   * - ``spi_miso``
     - 3.0 ns before ``clk``, as a multicycle path of two core cycles, so
       valid within 42 ns after each falling ``spi_sclk`` edge at the pin
     - 8 pF
   * - ``tms``, ``tdi``, ``trst_n``
     - 40% of the TCK period (16 ns)
     - 1 ns input edge
   * - ``tdo``
     - 40% of TCK after the falling edge (a known miss, below)
     - 8 pF
   * - every pin in shift
     - 40% of the 40 ns shift clock (16 ns)
     - as in functional mode

Timing per mode
===============

The figures come from the sign-off timing on the extracted parasitics. Setup
and hold each count internal and output paths, and a miss is an endpoint with
negative slack. The tables of this section and of the next are filled from a
sign-off folder by ``make integration-tables TABLE_RUN=<run>
TABLE_COMMIT=<commit>``, which the release run repeats. The figures below are
those of release run 32 (runs/12), after its ECO round; its timing was read with
the constraints of that commit.

.. begin timing, written by flow/handoff/integration_tables.py

Figures of run 32 at commit f4ff4eb, sign-off folder signoff_full, verdict FAIL.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Setup misses
     - Hold WNS (ns)
     - Hold misses
   * - ``func``
     - ``slow_1p08V_125C``
     - -2.576
     - -24.966
     - 62
     - 0.107
     - 0
   * - ``func``
     - ``typ_1p20V_25C``
     - -0.475
     - -0.475
     - 1
     - 0.016
     - 0
   * - ``func``
     - ``fast_1p32V_m40C``
     - 0.444
     - 0.000
     - 0
     - -0.019
     - 5
   * - ``shift``
     - ``slow_1p08V_125C``
     - -2.576
     - -2.576
     - 1
     - 0.094
     - 0
   * - ``shift``
     - ``typ_1p20V_25C``
     - -0.475
     - -0.475
     - 1
     - 0.016
     - 0
   * - ``shift``
     - ``fast_1p32V_m40C``
     - 0.571
     - 0.000
     - 0
     - -0.019
     - 5
   * - ``capture``
     - ``slow_1p08V_125C``
     - -2.576
     - -21.756
     - 55
     - 0.107
     - 0
   * - ``capture``
     - ``typ_1p20V_25C``
     - -0.475
     - -0.475
     - 1
     - 0.016
     - 0
   * - ``capture``
     - ``fast_1p32V_m40C``
     - 0.571
     - 0.000
     - 0
     - -0.019
     - 5
   * - ``bist``
     - ``slow_1p08V_125C``
     - -2.576
     - -24.966
     - 62
     - 0.107
     - 0
   * - ``bist``
     - ``typ_1p20V_25C``
     - -0.475
     - -0.475
     - 1
     - 0.016
     - 0
   * - ``bist``
     - ``fast_1p32V_m40C``
     - 0.444
     - 0.000
     - 0
     - -0.019
     - 5
   * - ``tap``
     - ``slow_1p08V_125C``
     - -2.576
     - -24.966
     - 62
     - 0.107
     - 0
   * - ``tap``
     - ``typ_1p20V_25C``
     - -0.475
     - -0.475
     - 1
     - 0.016
     - 0
   * - ``tap``
     - ``fast_1p32V_m40C``
     - 0.444
     - 0.000
     - 0
     - -0.019
     - 5

.. end timing

Worst setup path of each mode at the slow corner:

.. begin paths, written by flow/handoff/integration_tables.py

``func``, slow_1p08V_125C::

   Startpoint: u_core.u_tap.tdo$_DFFE_NN0P_
               (rising edge-triggered flip-flop clocked by clk_tck')
   Endpoint: tdo (output port clocked by clk_tck)
   Path Group: clk_tck
   Path Type: max
                                          26.2764   data arrival time
                                          23.7000   data required time
                                          -2.5764   slack (VIOLATED)

``shift``, slow_1p08V_125C::

   Startpoint: u_core.u_tap.tdo$_DFFE_NN0P_
               (rising edge-triggered flip-flop clocked by clk_tck')
   Endpoint: tdo (output port clocked by clk_tck)
   Path Group: clk_tck
   Path Type: max
                                          26.2764   data arrival time
                                          23.7000   data required time
                                          -2.5764   slack (VIOLATED)

``capture``, slow_1p08V_125C::

   Startpoint: u_core.u_tap.tdo$_DFFE_NN0P_
               (rising edge-triggered flip-flop clocked by clk_tck')
   Endpoint: tdo (output port clocked by clk_tck)
   Path Group: clk_tck
   Path Type: max
                                          26.2764   data arrival time
                                          23.7000   data required time
                                          -2.5764   slack (VIOLATED)

``bist``, slow_1p08V_125C::

   Startpoint: u_core.u_tap.tdo$_DFFE_NN0P_
               (rising edge-triggered flip-flop clocked by clk_tck')
   Endpoint: tdo (output port clocked by clk_tck)
   Path Group: clk_tck
   Path Type: max
                                          26.2764   data arrival time
                                          23.7000   data required time
                                          -2.5764   slack (VIOLATED)

``tap``, slow_1p08V_125C::

   Startpoint: u_core.u_tap.tdo$_DFFE_NN0P_
               (rising edge-triggered flip-flop clocked by clk_tck')
   Endpoint: tdo (output port clocked by clk_tck)
   Path Group: clk_tck
   Path Type: max
                                          26.2764   data arrival time
                                          23.7000   data required time
                                          -2.5764   slack (VIOLATED)


.. end paths

Power and IR
============

The workload power is the sign-off's figure for the bench's line-rate run at the
typical corner, pads included. BIST and shift power and the static drops come
from the layout target sessions, with set activities (BIST writes every macro on
every core cycle, shift toggles every register), pads left out and every cell
drawing 1.25 times its power. The limit is 2% of 1.2 V per rail.

.. begin power, written by flow/handoff/integration_tables.py

Figures of run 32 at commit f4ff4eb, sign-off folder signoff_full, and of the
BIST and shift sessions of the layout targets on the same database.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Power, typical corner
     - Static drop VDD at 1.25 x
     - Static drop VSS at 1.25 x
   * - workload (bench test=workload), typical
     - 139.1 mW, 90.3 mW without pads
     - sign-off ir (pass): drop/VSS: 0.355 % (at most 1.6), 4.26 mV at clkload67 (1192.08, 1609.89); drop/VDD: 0.39758 % (at most 1.6), 4.77 mV at clkbuf_8_69_0_clk_core_regs (1211.28, 1243.11)
     -
   * - BIST on all ten macros, set activities
     - 186.7 mW without pads
     - 1.28% (15.4 mV)
     - 1.10% (13.1 mV)
   * - scan shift, set activities
     - 40.3 mW without pads
     - 0.29% (3.5 mV)
     - 0.31% (3.7 mV)

.. end power

Test
====

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit IR, shifted least significant bit
first. Capture-IR loads 0001, and a new instruction takes effect at the falling
TCK edge in Update-IR. ``tdo`` changes on the falling TCK edge and is driven
only in Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Data register
   * - 0001
     - IDCODE, after reset
     - 32 bits, 0x1CA5C001: version 1, part 0xCA5C, manufacturer field 0
   * - 0010
     - SCAN
     - bypass, test mode on while current
   * - 0011
     - BIST_RUN
     - bypass, BIST request on while current
   * - 0100
     - BIST_STATUS
     - 16 bits: [15] done, [14] fail, [13] running, [12:10] zero, [9:0] fail
       map
   * - 1111 and all others
     - BYPASS
     - 1 bit

Scan
----

Eight chains run from ``sw_rxd[3:0]`` (chains 0 to 3) and ``rd_rxd[3:0]``
(chains 4 to 7) to ``sw_txd[3:0]`` and ``rd_txd[3:0]``. In test mode
``sw_rx_dv`` is the scan enable, ``sw_tx_en`` and ``rd_tx_en`` are held low,
and every SRAM keeps both ports idle, so shift and capture leave the arrays as
they were. TAP flops are not on the chains. The lengths below are those of the
chain definition of run 32's final database, traced through the netlist.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Clocks
     - Flops
     - Lockup latches
   * - 0 to 3
     - ``sw_rxd[0]`` to ``sw_rxd[3]``
     - ``sw_txd[0]`` to ``sw_txd[3]``
     - ``sw_rx_clk``, ``clk``
     - 927 each
     - 1 each
   * - 4 to 6
     - ``rd_rxd[0]`` to ``rd_rxd[2]``
     - ``rd_txd[0]`` to ``rd_txd[2]``
     - ``rd_rx_clk``, ``clk``
     - 927 each
     - 1 each
   * - 7
     - ``rd_rxd[3]``
     - ``rd_txd[3]``
     - ``clk``
     - 927
     - 0

Every scan flop is clocked on the rising edge, and no chain has an inversion
between cells. A lockup latch is transparent while the clock of the flop
before it is low, and adds no shift cycle. One load takes 927 shifts, 37 us at
40 ns.

The scan procedure, as the interface specification gives it and the scan
bench runs it on the final netlist:

1. Reset the TAP (``trst_n`` low, or five TCK cycles with ``tms`` high),
   then load SCAN (IR 0010). Test mode is on from the falling TCK edge of
   Update-IR. Keep ``tms`` low afterwards, so that the TAP stays in
   Run-Test/Idle and SCAN stays current.
2. Take ``rst_n`` high and hold it high through shift and capture. In test
   mode it drives every asynchronous reset directly.
3. Shift with ``sw_rx_dv`` high and all four source clocks at 40 ns in phase.
   Scan-in data changes after the falling edge and is taken at the rising edge.
   The scan-out bit of each chain is valid on its pin before each rising edge.
4. Capture with ``sw_rx_dv`` low. The capture mode is timed with every clock at
   its functional period.
5. Unload while shifting the next load.
6. To leave SCAN, take ``rst_n`` low while SCAN is still current, load the
   next instruction with ``rst_n`` still low, and then release ``rst_n``. The
   reset synchronizers hold the reset after SCAN ends, so ``sw_tx_en`` and
   ``rd_tx_en`` stay low throughout, and the core then runs its clearing
   sweep.

Run 27's final netlist shifted all eight chains clean in simulation (1,854
shifts).

BIST
----

1. Load BIST_RUN (IR 0011). The BIST request rises at the falling TCK edge of
   Update-IR and a run starts on its synchronized rise in ``clk_core``.
2. The engine closes both receive paths at frame boundaries, lets accepted
   frames drain, runs March C- on all ten macros in parallel, sweeps both
   state banks and reopens the receive paths at a frame start. Counters keep
   their values.
3. Load BIST_STATUS (IR 0100) and read it in Shift-DR, or read STATUS (SPI
   register 0x03: [1] running, [2] done, [3] fail, [13:4] fail map). Loading
   another instruction does not stop a run.

On an idle chip a run took 2,872 core cycles (21.5 us) on the RTL and on run
18's final netlist. Under traffic the drain adds up to about 4,100 cycles
(estimate). The result is held until the next run or a core reset.

The fail map has one bit per macro:

.. list-table::
   :header-rows: 1

   * - Bit
     - Macro
   * - 0
     - ``u_cmp_state``, the compressor's state bank
   * - 1 to 4
     - ``u_cmp_tmpl0`` to ``u_cmp_tmpl3``, the compressor's template banks
   * - 5 to 8
     - ``u_rst_tmpl0`` to ``u_rst_tmpl3``, the restorer's template banks
   * - 9
     - ``u_rst_state``, the restorer's state bank

On run 32's final netlist the BIST through the TAP read map 0x000 with good
macros, 0x008 with ``u_cmp_tmpl2`` faulted and 0x200 with ``u_rst_state``
faulted.

What was not done
=================

No ATPG tool is installed, so no pattern set and no stuck-at coverage figure
were produced. The scan shift was simulated, but no capture pattern was.
To run ATPG elsewhere a tester needs:

- the netlist ``casarca.v`` with the kit's cell models, and the SRAM macros as
  black boxes (their arrays are idle in test mode)
- the chain definition: scan-in and scan-out pin, scan enable ``sw_rx_dv``
  active high, the clocks with their active edges, the lockup latches and the
  ordered cells of each chain
- a test setup procedure that resets the TAP, loads SCAN and holds ``tms``
  low, because the TAP flops are not scanned and must keep SCAN current
- ``rst_n`` constrained high through shift and capture, and ``sw_tx_en`` and
  ``rd_tx_en`` masked (held low)
- the reset sequence of step 6 to leave test mode after the last pattern

Known misses
============

The tables above come from release run 32, a whole build from a fresh clone of
f4ff4eb, with its ECO round taken (runs/12). Release run 27 (runs/11) is the one
before it, whose ECO round was not taken. Each miss stands in the sign-off
configuration's pending list, in the row named below. The chip is not signed off.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 32 (release 1.1, ECO round taken)
     - Run 27 (release 1.0, no ECO round)
     - Pending row
   * - Setup at the slow corner
     - -1.124 ns, 61 endpoints (a compare template read register through a
       match bit to the state SRAM's write data); -0.725 ns in capture
       (result FIFO path)
     - -1.569 ns, 158 endpoints (the restorer's stored total to its emit
       data)
     - ``casarca:slack:setup/*``
   * - Recovery at the core reset's registers
     - met
     - -1.089 ns, 53 endpoints
     - none (closed in run 32)
   * - ``tdo`` (listed miss of the plan)
     - -2.576 ns slow, -0.475 ns typical
     - -2.576 ns slow, -0.475 ns typical
     - ``casarca:slack:output_setup/*``
   * - Hold at the fast corner
     - -0.019 ns on 5 scan inputs (a restorer read register and the BIST
       read-stage registers), in func, shift, capture and bist
     - -0.020 ns on 2 endpoints (the state SRAM's write data); -0.004 ns in
       shift on one chain-head scan input
     - ``casarca:slack:hold/*``
   * - Slew and capacitance
     - 5 state SRAM pins over 0.595 ns (0.715 ns at A_DIN[55]), 2 nets over
       capacitance (525.3 fF)
     - 23 pins over slew (3.433 ns at the south stack's BIST enable), 1 to 2
       nets over capacitance
     - ``casarca:electrical``
   * - Register clock-pin slew at typical
     - pass
     - 17 pins, up to 342.7 ps
     - none (closed in run 32)
   * - Routing and LVS
     - clean
     - one short on TopMetal1 between two nets, left by the first route
     - none (closed in run 32)
   * - Antenna ratio
     - pass
     - pass
     - none

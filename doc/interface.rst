=============================
Casarca-HCE interface
=============================

Ports
=====

Both ports carry frames from the destination address to the FCS, with no
preamble, framed by the valid pin. Data is one byte per cycle of the port
clock. Each transmit clock is the receive clock of the same port, inverted.
Output data is launched on the receive clock's rising edge, so it changes near
the transmit clock's falling edge and is sampled on its rising edge.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``sw_rx_clk``
     - in
     - 
     - switch port clock, 100 MHz
   * - ``sw_rxd[7:0]``, ``sw_rx_dv``
     - in
     - ``sw_rx_clk``
     - frames from the switch
   * - ``sw_tx_clk``
     - out
     - 
     - forwarded ``sw_rx_clk``, inverted
   * - ``sw_txd[7:0]``, ``sw_tx_en``
     - out
     - ``sw_tx_clk``
     - restored frames to the switch
   * - ``rd_rx_clk``
     - in
     - 
     - radio port clock, 100 MHz
   * - ``rd_rxd[7:0]``, ``rd_rx_dv``
     - in
     - ``rd_rx_clk``
     - link frames from the radio
   * - ``rd_tx_clk``
     - out
     - 
     - forwarded ``rd_rx_clk``, inverted
   * - ``rd_txd[7:0]``, ``rd_tx_en``
     - out
     - ``rd_tx_clk``
     - link frames to the radio
   * - ``clk``
     - in
     - 
     - core clock, 133.33 MHz
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - sampled by ``clk``
     - SPI slave, mode 0, at most 10 MHz
   * - ``spi_miso``
     - out
     - 
     - tri-state, driven while ``spi_cs_n`` is low
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - ``tck``
     - IEEE 1149.1 TAP, 25 MHz
   * - ``tdo``
     - out
     - ``tck`` falling
     - tri-state, driven in Shift-IR and Shift-DR

Port timing
-----------

Budgets are at the pins. Input delays are measured from the receive clock edge,
output delays from the forwarded clock's rising edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Budget
   * - ``sw_rxd``, ``sw_rx_dv``
     - valid from 4.0 ns after the edge (max) until 1.0 ns after the next edge
       (min)
   * - ``rd_rxd``, ``rd_rx_dv``
     - valid from 5.0 ns after the edge (max) until 1.0 ns after the next edge
       (min)
   * - ``sw_txd``, ``sw_tx_en``, ``rd_txd``, ``rd_tx_en``
     - valid 4.5 ns before the next forwarded rising edge, held 1.0 ns after
       it, into 8 pF
   * - ``spi_*``, ``rst_n``
     - 40% of the core clock period (3.0 ns)
   * - ``tms``, ``tdi``, ``trst_n``
     - 40% of the TCK period (16 ns)
   * - ``tdo``
     - 40% of TCK after the falling edge, a known miss (needs about 5.2 ns
       against 3.7 ns)
   * - all pins in shift mode
     - 40% of the 40 ns shift clock

``sw_tx_clk`` and ``rd_tx_clk`` are the receive clocks, inverted and delayed on
chip, so the receiver's rising edge falls near the middle of each byte. At the
pins, data changes no earlier than 1.0 ns after one forwarded rising edge and no
later than 4.5 ns before the next. The margins the chip keeps inside that
window are derived in the specification (Floorplan and clocking, Clock).
Because the forwarded edge is taken from the receive clock's falling edge, the
window depends on the receive clocks, which must meet these limits:

.. list-table::
   :header-rows: 1

   * - Receive clock (``sw_rx_clk``, ``rd_rx_clk``, and the shift clock)
     - Limit
   * - high time
     - half the period, within 0.3 ns (47% to 53% at 100 MHz)
   * - edge time at the pin
     - 0.8 to 1.2 ns

The transmit clocks' high time at the pins is about 3.8 ns (38% of the period),
because the input pad passes the receive clock's fall about 1 ns later than its
rise. When the receive clock stops low, the transmit clock idles high, and its
first edge after the clock starts is a fall. In
shift mode the scan outputs on ``sw_txd[3:0]`` and ``rd_txd[3:0]`` are timed
against the forwarded rising edge as well, which then comes 20 ns after the
launching edge.

Frame gaps
----------

- The switch keeps at least 20 idle cycles between frames. Back-to-back
  64-byte frames arrive every 84 cycles.
- ``sw_tx`` keeps at least 20 idle cycles between frames, or 16 while its FIFO
  holds more than 32 bytes. It starts a frame once the FIFO holds the frame's
  first 16 bytes or its last byte.
- ``rd_tx`` keeps at least 8 idle cycles between link frames and starts a link
  frame as soon as its first byte is present.
- The radio may deliver link frames with 8 idle cycles between them.
- Link frames are carried without loss when each starts at least 8 idle cycles
  after the one before and at most 60 cycles ahead of the pace of ``sw_tx``.
  Starts are counted in ``rd_rx_clk`` cycles at the type byte on ``rd_rxd``.
  The pace of the first link frame after reset is its own start. The pace of
  each later one is the later of its own start and the pace of the link frame
  before it plus that frame's restored length (FCS included) and 20 idle
  cycles. Ack-only link frames are left out of the count.
- A link frame at the minimum gap after one on pace is ahead by the growth of
  the frame before it plus 12 cycles, at most 59 (two-tag GTP-U), and the next
  link frame must then keep the pace. A pair of link frames of 64-byte
  frames at the minimum gap, once every 168 cycles, keeps the rule. The link
  output of a Casarca-HCE whose switch port runs at line rate keeps it with
  any frame lengths.
- A link frame other than an ack-only frame waits at its type byte until the
  switch-bound FIFO has at least 80 bytes free, while the radio receive path
  keeps its bytes. It is refused whole, and counted as a room drop, if the
  switch port is not accepting or more than 36 bytes wait behind its type byte
  in the 96-entry radio receive path. A delivery outside the rule can lose
  whole link frames in this way, never part of one.
- A frame that starts at a receive port while the path is not accepting is
  ignored to its end.

Link frames
===========

.. list-table::
   :header-rows: 1

   * - Kind
     - Bytes in order
   * - raw (0)
     - type, [ack], frame without FCS, CRC
   * - setup (1)
     - type, [ack], index, ``{profile[3:0], 0, gen[2:0]}``, frame without FCS,
       CRC
   * - compressed (2)
     - type, [ack], index, ``{profile[3:0], 0, gen[2:0]}``, carried header
       bytes in header order, payload, CRC
   * - ack-only (3)
     - type, ack, CRC

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
   * - type
     - [1:0] kind, [2] ack present, [7:3] zero
   * - ack byte 0
     - ``{nack, 4'b0, gen[2:0]}``
   * - ack byte 1
     - index
   * - ack byte 2
     - check[15:8]
   * - ack byte 3
     - check[7:0]

The CRC is the Ethernet CRC-32 (reflected, polynomial 0xEDB88320, initial value
all ones, complement sent least significant byte first) over every byte from
the type byte to the last payload byte. It is inverted when the input frame had
a bad FCS. A link frame with any of type bits [7:3] set is dropped and counted
as a CRC error. A profile byte with bit 3 set matches no context. Restored
frames on ``sw_tx`` end with a fresh FCS, inverted
when the link CRC was bad. Which header bytes are carried is given by the
profile table in the specification.

SPI
===

SPI runs in mode 0, MSB first. A transaction starts with ``spi_cs_n`` low and
a command byte, bit 7 set for a read and clear for a write, with the register
address in bits [6:0]. Thirty-two data bits follow.

- Read. The register is captured when the eighth command bit is received. Bit
  31 is valid on ``spi_miso`` within 42 ns after the eighth falling edge of
  ``spi_sclk`` at the pin, and each further bit within 42 ns after the next
  falling edge, which leaves a master at 10 MHz 8 ns for the board and its
  setup.
- Write. The write takes effect when the 32nd data bit is received.
- Unmapped addresses read 0 and ignore writes.

After ``rst_n`` is released, bits are counted from the next rising ``spi_sclk``
edge, even if ``spi_cs_n`` stayed low. A ``spi_sclk`` already high at the
release counts as a rising edge. A write begun before the release therefore
does not take effect, unless the release falls in the high phase of its first
``spi_sclk`` cycle, and then the write completes normally.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0xCA5C0001
     - 
   * - 0x01
     - CONTROL
     - RW
     - 0x00000000
     - [0] core soft reset, [1] switch port reset, [2] radio port reset.
       Writing 1 gives a pulse, and the bits read 0
   * - 0x02
     - AGING
     - RW
     - 0x00041000
     - [15:0] core cycles between slot visits (1 and 2 act as 3), 0 turns
       aging off. [19:16] limit in visits. The limit must be at least 2
   * - 0x03
     - STATUS
     - RO
     - 
     - [0] core_ready, [1] bist_running, [2] bist_done, [3] bist_fail, [13:4]
       fail map. The core_ready bit is 1 once the clearing sweep after a core
       reset has ended, and 0 from the start of a BIST run until the receive
       paths reopen. A port whose clock is stopped stays in reset until its clock
       runs
   * - 0x04
     - QUIET
     - RW
     - 0x00020000
     - [23:0] core cycles after a clearing sweep during which every frame is
       sent raw. A write also restarts the quiet time with the new value
   * - 0x10 to 0x1F
     - counters
     - RW, a write clears
     - 0
     - 32 bits, wrapping

Bits outside the fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
   * - 0x10
     - switch frames in, every frame taken from ``sw_rx`` including those of
       four bytes or fewer
   * - 0x11
     - input FCS errors
   * - 0x12
     - raw frames sent
   * - 0x13
     - setup frames sent
   * - 0x14
     - compressed frames sent
   * - 0x15
     - ack-only frames sent
   * - 0x16
     - link frames in, every link frame taken from ``rd_rx`` including
       ack-only, refused and malformed ones
   * - 0x17
     - link CRC errors. A compressed link frame with a bad CRC counts here
       and not as a context drop, and no nack is queued for it
   * - 0x18
     - frames restored, every frame written to ``sw_tx`` including those that
       end with an inverted FCS
   * - 0x19
     - room drops
   * - 0x1A
     - context drops
   * - 0x1B
     - acks accepted, those that acknowledge a pending context
   * - 0x1C
     - nacks accepted, those that find the slot valid with the same
       generation
   * - 0x1D
     - contexts aged
   * - 0x1E
     - contexts learned
   * - 0x1F
     - nacks sent, those written into the outgoing queue (a nack dropped by a
       full queue is not counted)

A core reset (``rst_n`` or CONTROL[0]) clears every counter. Port resets and
BIST leave them alone.

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit IR. Capture-IR loads 0001. ``tdo``
changes on the falling TCK edge.

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Data register
   * - 0001
     - IDCODE, selected after reset
     - 32 bits, 0x1CA5C001 (version 1, part 0xCA5C)
   * - 0010
     - SCAN
     - bypass. ``test_mode`` is 1 while SCAN is the current instruction
   * - 0011
     - BIST_RUN
     - bypass. The BIST request is 1 while BIST_RUN is current, and a run
       starts on its synchronized rise. A core reset while BIST_RUN is current
       starts a new run when the reset ends
   * - 0100
     - BIST_STATUS
     - 16 bits captured in Capture-DR: [15] done, [14] fail, [13] running,
       [12:10] zero, [9:0] fail map
   * - 1111 and all others
     - BYPASS
     - 1 bit

The fail map has one bit per macro: bit 0 ``u_cmp_state``, bits 1 to 4
``u_cmp_tmpl0`` to ``u_cmp_tmpl3``, bits 5 to 8 ``u_rst_tmpl0`` to
``u_rst_tmpl3``, bit 9 ``u_rst_state``. The status bits cross into TCK through
two-flop synchronizers. Fail and the fail map are final at least two core
cycles before done rises, so they can already read 1 while running is 1, and running falls two core cycles after done rises and rises two
before a new run clears the result. A capture that reads done therefore reads
the final fail bit and map, and no capture reads done and running both 0 once
a run has started. ``trst_n`` or Test-Logic-Reset selects IDCODE and
clears ``test_mode`` and the BIST request.

Test mode
=========

``test_mode`` is 1 while SCAN is the current TAP instruction.

.. list-table::
   :header-rows: 1

   * - Pin
     - Test-mode function
   * - ``sw_rx_dv``
     - ``scan_en``
   * - ``sw_rxd[3:0]``
     - scan in, chains 0 to 3
   * - ``rd_rxd[3:0]``
     - scan in, chains 4 to 7
   * - ``sw_txd[3:0]``
     - scan out, chains 0 to 3
   * - ``rd_txd[3:0]``
     - scan out, chains 4 to 7
   * - ``sw_tx_en``, ``rd_tx_en``
     - held 0
   * - ``sw_txd[7:4]``, ``rd_txd[7:4]``
     - functional values
   * - ``rst_n``
     - drives every asynchronous reset directly (synchronizers bypassed), held
       high by the tester through shift and capture

TAP flops are not on the chains. Every SRAM keeps both of its ports idle while
``test_mode`` is 1, so shift and capture leave the arrays as they were.

Shift and capture leave every other register with arbitrary contents, including
the state machines behind the ports. The chip is therefore reset before it is
used again: ``rst_n`` is taken low while SCAN is still the current instruction,
the next instruction is loaded with ``rst_n`` still low, and ``rst_n`` is then
released. In test mode ``rst_n`` resets every register at once, and the
synchronizers hold the reset after SCAN ends, so ``sw_tx_en`` and ``rd_tx_en``
stay low throughout. The core then runs its clearing sweep as after any reset,
and no port accepts a transfer until it ends.

Concurrent requests
===================

Lookup, ack and aging on one slot
---------------------------------

The state bank applies operations one at a time in the order they issue, with
the same result as if each ran alone. Lookups issue first, then acks and nacks,
then aging visits. Acks, nacks and aging visits wait while a header is being
received, so a lookup never waits behind them.

- A lookup that learns a slot and an ack for the new generation that issues in
  the next cycle: the ack sees the learned context and acknowledges it.
- An ack or nack and an aging visit on one slot: the order is free. The result
  is one of the two serial outcomes (for example an ack that comes after the
  visit that frees the slot is ignored).
- A lookup hit and an aging visit on one slot: the order is free. A hit after
  the visit restarts the age at 0, and a visit after the hit leaves it at 1.
- An ack waiting while lookups arrive back to back is not starved, because
  lookups are at least 64 cycles apart.

Counter read while it increments
--------------------------------

A read returns every increment up to and including the core cycle in which the
command byte completes. Later increments show in the next read. A write clears
the counter when the 32nd data bit is received, and an increment in that same
cycle is lost. Measured from the ``spi_sclk`` edge, an increment in the core
cycle next to either point may fall on either side.

Soft reset during a transfer
----------------------------

- The SPI slave is not reset by CONTROL[0], so the transaction that wrote it
  completes normally, and the next transaction is accepted at once.
- A frame on ``sw_tx`` during a switch port reset is cut. A switch frame not
  yet complete in the core leaves as a link frame with an inverted CRC.
- A link frame being restored during a radio port reset ends with an inverted
  FCS. A link frame on ``rd_tx`` is cut.
- During a core reset both receive paths ignore frames until the clearing sweep
  ends, and a frame already in progress at that time is ignored to its end.
  Frames sent in the quiet time that follows are raw.

Setup and compressed frame on one index
---------------------------------------

The restorer handles link frames one at a time. A setup frame stores its
context when its CRC is found good, before the next link frame's index byte is
read. A compressed frame for the same index that follows it is restored from
the context just stored. If the setup frame's CRC is bad, the compressed frame
is checked against the older context.

At the compressor, the ack for a setup frame changes only later frames. A frame
whose lookup has issued keeps its result (setup or compressed).

BIST_RUN during traffic
-----------------------

Both ports close admission at frame boundaries within 40 ns of the request
reaching the core. A frame that started at a port before it closed leaves byte
for byte, and a frame that starts later is ignored to its end and counted
nowhere. Admitted frames drain,
both ack queues are emptied and both state banks are swept after the test, so
every flow learns again after the quiet time. Counters keep their values. The
receive paths reopen at a frame start. Loading BIST_STATUS or any other
instruction during the run does not stop it, and the result stays readable
until the next run or a core reset.

==========================
Casarca-HCE specification
==========================

Design
======

Casarca-HCE compresses Ethernet headers on a microwave backhaul link. It sits
between an Ethernet switch (west) and a radio modem (east), and the far end of
the radio link is another Casarca-HCE. Frames from the switch are compressed
towards the radio, and link frames from the radio are restored towards the
switch.

The compressor learns the static fields of each flow (Ethernet, up to two VLAN
tags, IPv4 without options, UDP or TCP, GTP-U over UDP) into a context of 256
slots. Once the far restorer has acknowledged a context, frames of that flow go
out as an 8-bit index, a generation and the bytes that change. The restorer
rebuilds the header, recomputes the IPv4 checksum and the UDP and GTP-U lengths,
and appends a fresh FCS. Anything else is sent raw.

The chip is built and signed off as one flat level named ``casarca`` in IHP
SG13G2: pad ring, seal ring, fill and a flat core holding all logic and ten
SRAM macros. ``casarca`` holds the pads and instantiates ``hce_core``.

``HDR_BYTES``, the longest header the parser captures, is 64 (legal range 48
to 96). It only sizes the frame buffer, whose depth is twice ``HDR_BYTES``
rounded up to a power of two, so every setting from 48 to 64 gives the same 128
entries and every setting from 65 to 96 gives 256. The first full synthesis
(flow at commit 068f4f2) counted 49,753 cells, 37,178 without buffers, at 64.
The count nearest 30,000 therefore comes from 48 to 64, and we keep 64 because
the longest header in the profile table (two tags and TCP) is 62 bytes, and a
lower setting would send that profile raw. The design is about a quarter above
the 30,000 estimate, mostly because every FIFO is built from flops (about
3,400 bits).

Clocks and modes
================

All four source clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Clock (SDC)
     - Pin
     - Period
     - Logic
   * - ``clk_core``
     - ``clk``
     - 7.5 ns
     - parser, lookup, builder, restorer, SPI and registers, BIST
   * - ``clk_sw``
     - ``sw_rx_clk``
     - 10 ns, within 100 ppm
     - switch port receive and transmit halves
   * - ``clk_rd``
     - ``rd_rx_clk``
     - 10 ns, within 100 ppm
     - radio port receive and transmit halves
   * - ``clk_tck``
     - ``tck``
     - 40 ns
     - TAP controller and its data registers
   * - ``clk_sw_tx``, ``clk_rd_tx``
     - ``sw_tx_clk``, ``rd_tx_clk``
     - 10 ns
     - generated, inverted forwarded copies of ``clk_sw`` and ``clk_rd``

The core clock is 4/3 of the port byte clock, so one 64-byte frame slot of 84
port cycles is 112 core cycles. Setup uncertainty is 0.25 ns on ``clk_core``
and 0.3 ns on the other clocks. Hold uncertainty is 50 ps. Setup is closed at
the slow corner (1.08 V, 125 C) and hold at both corners.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - all at their periods
     - ``test_mode`` = 0, ``scan_en`` = 0, ``bist_en`` = 0
   * - ``shift``
     - the four source clocks at 40 ns, in phase from the tester
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - ``capture``
     - all at their functional periods (launch on capture)
     - ``test_mode`` = 1, ``scan_en`` = 0
   * - ``bist``
     - ``clk_core`` 7.5 ns, ``clk_tck`` 40 ns
     - ``bist_en`` = 1 (SRAM BIST ports selected)
   * - ``tap``
     - ``clk_tck`` 40 ns with the core running
     - ``test_mode`` = 0

Pins
====

Pin timing, register map, TAP and test-mode map are given in the interface
specification. The pins are placed by side as follows.

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pins
     - Supply pads
     - Pads
   * - west (switch)
     - ``sw_rx_clk``, ``sw_rxd[7:0]``, ``sw_rx_dv`` in. ``sw_tx_clk``,
       ``sw_txd[7:0]``, ``sw_tx_en`` out
     - one core pair, one IO pair
     - 24
   * - east (radio)
     - ``rd_rx_clk``, ``rd_rxd[7:0]``, ``rd_rx_dv`` in. ``rd_tx_clk``,
       ``rd_txd[7:0]``, ``rd_tx_en`` out
     - one core pair, one IO pair
     - 24
   * - north
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi`` in, ``spi_miso`` out.
       ``tck``, ``tms``, ``tdi``, ``trst_n`` in, ``tdo`` out. ``rst_n`` in
     - one core pair, one IO pair
     - 14
   * - south
     - ``clk`` at the south-west corner
     - two core pairs, one IO pair
     - 7

That is 51 signal pads, five ``VDD`` and five ``VSS`` core pads and four IO
supply pairs, 69 pads in all. Inputs use ``sg13g2_IOPadIn``, the port outputs
``sg13g2_IOPadOut30mA``, and ``spi_miso`` and ``tdo`` use
``sg13g2_IOPadTriOut30mA``.

Units and data flow
===================

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Function
     - Planned instances
   * - ``hce_sw_port``, ``hce_rd_port``
     - port
     - GMII registers at the pads, async FIFOs to and from the core,
       forwarded clock
     - 4,000
   * - ``hce_parser``
     - core
     - header capture up to ``HDR_BYTES``, byte classes, 256-bit template,
       signature and check, input FCS check, frame buffer
     - 6,000
   * - ``hce_lookup``
     - core
     - state bank pipeline, four compare slices, learning, aging, acks and nacks
     - 4,000
   * - ``hce_builder``
     - core
     - raw, setup, compressed and ack-only link frames, link CRC-32
     - 4,000
   * - ``hce_restorer``
     - core
     - link CRC check, room check, context read and learning, header merge,
       checksum and lengths, Ethernet FCS
     - 6,000
   * - ``hce_regs``, ``hce_spi_slave``
     - core
     - SPI slave sampled by ``clk_core``, control, soft resets, counters
     - 3,000
   * - ``hce_tap``, ``hce_bist``
     - TCK, core
     - IEEE 1149.1 TAP, March C- engine for the ten macros
     - 2,000
   * - wrappers
     - all
     - reset synchronizers, clock gates, SRAM wrappers
     - 1,000

Compress direction. The switch port registers ``sw_rxd`` at the pad and writes
``{error, last, byte}`` into a 16-entry async FIFO. The parser classifies each
header byte as it arrives, writes the frame into a 128-entry frame buffer
without its FCS, and issues one lookup per frame (at the header end for a
compressible frame, for a raw one as soon as it is found raw, at the latest at
byte ``HDR_BYTES`` or the frame end). The
lookup returns raw, setup or compressed through a 4-entry result FIFO. The
builder turns the result and the buffered bytes into a link frame, inserts a
waiting acknowledgment, appends the link CRC and writes the 32-entry radio
transmit FIFO. Once a link frame has started, the builder writes one byte in
every core cycle while the buffer holds it. For a compressed frame it reads
only the carried runs of the header at their offsets and then the payload. The
frame buffer read is registered: the next address is computed a cycle ahead
and the builder fetches each byte a cycle before it sends it, which the three
head bytes from the lookup result hide.

Restore direction. The radio port writes link bytes into a 64-entry async FIFO,
which a 32-entry FIFO in the core domain extends to 96 entries.
The restorer checks the link CRC, decides admission at the type byte, reads the
context for setup and compressed frames, rebuilds the frame and writes the
128-entry switch transmit FIFO. Acks and nacks carried by a good link frame go
to the lookup. Acks the restorer owes the far compressor go into a 4-entry
outgoing queue that the builder drains.

Profiles
========

A profile is ``{tags[1:0], l4[1:0]}`` with 0 to 2 VLAN tags and ``l4`` 1 for
UDP, 2 for TCP and 3 for GTP-U over UDP. Profile 0 means raw. The same
classifier (``hce_classifier``) serves parser and restorer. Each header byte is
in one of four classes:

- I, implied: a constant given by the profile.
- S, stored: kept in the 32-byte template.
- C, carried: sent in every compressed frame, in header order.
- K, computed: rebuilt by the restorer.

Offsets below count from the first byte of the destination address. With
``t`` tags the IPv4 header starts at ``L = 14 + 4t`` and the UDP or TCP header
at ``U = L + 20``. Where the class depends on the tag count it is given as
"S, C with two tags".

.. list-table::
   :header-rows: 1

   * - Offset
     - Field
     - UDP
     - TCP
     - GTP-U
   * - 0 to 5
     - destination address
     - S
     - S
     - S
   * - 6 to 11
     - source address
     - S
     - S
     - S
   * - 12 to 13 (t >= 1)
     - TPID, 0x8100 with one tag, 0x88A8 outer with two
     - I
     - I
     - I
   * - 14 to 15 (t >= 1)
     - TCI
     - S
     - S
     - S
   * - 16 to 17 (t = 2)
     - inner TPID 0x8100
     - I
     - I
     - I
   * - 18 to 19 (t = 2)
     - inner TCI
     - S
     - S
     - S
   * - L-2 to L-1
     - EtherType 0x0800
     - I
     - I
     - I
   * - L
     - version and IHL, 0x45
     - I
     - I
     - I
   * - L+1
     - DSCP and ECN
     - S, C with two tags
     - S, C with two tags
     - S, C with two tags
   * - L+2 to L+3
     - total length
     - C
     - C
     - C
   * - L+4 to L+5
     - identification
     - C
     - C
     - C
   * - L+6 to L+7
     - flags and fragment offset
     - S
     - S
     - S
   * - L+8
     - TTL
     - S, C with two tags
     - S, C with two tags
     - S, C with two tags
   * - L+9
     - protocol, 17 or 6
     - I
     - I
     - I
   * - L+10 to L+11
     - header checksum
     - K
     - K
     - K
   * - L+12 to L+19
     - source and destination address
     - S
     - S
     - S
   * - U to U+1
     - source port
     - S
     - S
     - S
   * - U+2 to U+3
     - destination port
     - S
     - S
     - I (2152)
   * - U+4 to U+5
     - UDP length, TCP sequence high half
     - K
     - C
     - K
   * - U+6 to U+7
     - UDP checksum, TCP sequence low half
     - C
     - C
     - C
   * - U+8
     - GTP-U flags 0x30, TCP acknowledgment
     - 
     - C
     - I
   * - U+9
     - GTP-U type 0xFF, TCP acknowledgment
     - 
     - C
     - I
   * - U+10 to U+11
     - GTP-U length, TCP acknowledgment
     - 
     - C
     - K
   * - U+12 to U+15
     - GTP-U TEID, TCP offset, flags and window
     - 
     - C
     - S
   * - U+16 to U+19
     - TCP checksum and urgent pointer
     - 
     - C
     - 

Template byte ``k`` is the ``k``-th stored byte in header order, and template
bytes past the stored count are zero. The signature (CRC-32) and the check
(CRC-16/CCITT-FALSE) both run over the profile byte ``{4'b0, profile}`` and the
32 template bytes. The slot index is signature bits [7:0], and the tag is
signature bits [31:8].

.. list-table::
   :header-rows: 1

   * - Profile
     - Tags
     - L4
     - Header
     - I
     - S
     - C
     - K
   * - 0x1
     - 0
     - UDP
     - 42
     - 4
     - 28
     - 6
     - 4
   * - 0x2
     - 0
     - TCP
     - 54
     - 4
     - 28
     - 20
     - 2
   * - 0x3
     - 0
     - GTP-U
     - 50
     - 8
     - 30
     - 6
     - 6
   * - 0x5
     - 1
     - UDP
     - 46
     - 6
     - 30
     - 6
     - 4
   * - 0x6
     - 1
     - TCP
     - 58
     - 6
     - 30
     - 20
     - 2
   * - 0x7
     - 1
     - GTP-U
     - 54
     - 10
     - 32
     - 6
     - 6
   * - 0x9
     - 2
     - UDP
     - 50
     - 8
     - 30
     - 8
     - 4
   * - 0xA
     - 2
     - TCP
     - 62
     - 8
     - 30
     - 22
     - 2
   * - 0xB
     - 2
     - GTP-U
     - 58
     - 12
     - 32
     - 8
     - 6

Compressible frames
-------------------

The restorer recomputes the IPv4 checksum, the UDP length (total length - 20)
and the GTP-U length (total length - 36). A frame for which any of these would
differ from the received bytes is therefore sent raw, so that restoring never
changes a legal frame. A frame is compressible only if all of the following
hold:

- TPIDs and EtherType are as in the table, and version and IHL is 0x45.
- MF is 0 and the fragment offset is 0 (no IPv4 fragments).
- The IPv4 header checksum is correct, and its field is not 0xFFFF (that value
  passes the sum check where 0x0000 is computed, and the restorer writes
  0x0000).
- The protocol is 17 or 6. For UDP the length equals total length - 20.
- With UDP destination port 2152 the frame is GTP-U: flags 0x30, type 0xFF and
  GTP-U length equal to total length - 36.
- For TCP the data offset is 5.
- The header length is at most ``HDR_BYTES``.
- The total length is at least the IPv4 and L4 header size.

Payload bytes pass through unchanged whatever the total length says, so
Ethernet padding after the IPv4 packet is kept, and a frame that ends before
its IPv4 packet does is restored byte for byte as well. Frames of up to 9,000
bytes are carried, and over such a frame 200 ppm of clock offset costs 1.8
bytes, well within the 7 bytes that the room check keeps and the 9-byte head
start of the radio transmitter. Frames of four bytes or fewer are dropped by
the parser and make no link frame. Frames shorter than 18 bytes, or that arrive
with the port's error flag, are raw.

The header itself must end before the FCS. The parser requests the lookup at the
last header byte, when it cannot yet tell the FCS from the header. Waiting for
four more bytes would add 40 ns to the compressor latency, which has 7.5 ns to
spare. A frame that ends one to three bytes after its header's last byte (its
FCS overlaps the end of the header) is therefore classified with those FCS bytes
read as header bytes, and a frame that ends on its last header byte or earlier
is raw. If the overlapped bytes pass every check, the frame is handled as one
with a bad FCS:

- Its link frame goes out as its class with the link CRC inverted, and it counts
  as an input FCS error.
- The far restorer stores and acknowledges nothing and ends the restored frame
  with an inverted FCS, so the far switch drops it. No far context is set up or
  changed, and a compressed link frame for it carries only the carried bytes
  before its end.
- The lookup has already been made, so a learning lookup leaves a pending
  context at the compressor that this frame never gets acknowledged. It is the
  flow's own context, and the next complete frame of the flow sends its setup
  frame under the same generation, unless FCS bytes fell on stored bytes (the
  GTP-U TEID). Such a context is freed by aging.

Link frames
===========

The link frame kinds are raw, setup, compressed and ack-only. Their byte layout
is given in the interface specification. Every kind starts with a type byte,
may carry one ack of four bytes, and ends with the link CRC.

Byte budget at line rate
------------------------

Back-to-back 64-byte frames arrive every 84 port cycles (64 bytes and at least
20 idle). A link frame of ``n`` bytes takes ``n + 8`` radio cycles with its
minimum gap, so every kind must stay within 76 bytes to keep up. Without
payload, a two-tag TCP frame is at least 66 bytes long and has a slot of 86
cycles.

.. list-table::
   :header-rows: 1

   * - Link frame (64-byte input)
     - Bytes
     - With ack
     - Cycles with gap and ack
     - Spare of 84
   * - raw
     - 65
     - 69
     - 77
     - 7
   * - setup
     - 67
     - 71
     - 79
     - 5
   * - compressed 0x1
     - 31
     - 35
     - 43
     - 41
   * - compressed 0x2
     - 33
     - 37
     - 45
     - 39
   * - compressed 0x3
     - 23
     - 27
     - 35
     - 49
   * - compressed 0x5
     - 27
     - 31
     - 39
     - 45
   * - compressed 0x6
     - 29
     - 33
     - 41
     - 43
   * - compressed 0x7
     - 19
     - 23
     - 31
     - 53
   * - compressed 0x9
     - 25
     - 29
     - 37
     - 47
   * - compressed 0xA (66-byte input)
     - 29
     - 33
     - 41
     - 45 of 86
   * - compressed 0xB
     - 17
     - 21
     - 29
     - 55
   * - ack-only
     - 9
     - 9
     - 17
     - 

The setup frame with an ack is the tightest case, with 5 cycles of 84 to spare.
An ack-only frame takes 17 cycles and does not fit in that space, which is why
acks ride in traffic frames under load (see Acknowledgment timing). A 1518-byte
frame grows by at most 7 bytes (setup with ack) and keeps the same 5 spare
cycles of its 1538-cycle slot.

Context handshake
=================

Our compressor talks to the far restorer, and the far compressor to our
restorer. The link keeps order and can lose frames.

Compressor contexts
-------------------

The state bank ``u_cmp_state`` holds one 64-bit word per slot. The template
banks ``u_cmp_tmpl0`` to ``u_cmp_tmpl3`` hold template bits [63:0], [127:64],
[191:128] and [255:192].

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63]
     - valid
   * - [62:61]
     - state: 0 free, 1 pending, 2 acknowledged
   * - [60:58]
     - generation
   * - [57:54]
     - age
   * - [53:50]
     - profile
   * - [49:26]
     - tag, signature[31:8]
   * - [25:10]
     - check
   * - [9:0]
     - zero

A lookup hits when the word is valid and tag, profile and all four template
slices are equal. The profile takes part in the signature, in the check and in
the compare, so two flows that differ only in profile never share a context
(they can share a slot only by taking turns).

.. list-table::
   :header-rows: 1

   * - Event
     - Condition
     - Result
   * - lookup
     - profile 0
     - raw, no memory access
   * - lookup
     - quiet time running
     - raw, no memory access
   * - lookup
     - hit, acknowledged
     - compressed (index, gen), age = 0
   * - lookup
     - hit, pending
     - setup (index, gen), age = 0
   * - lookup
     - miss, slot not valid
     - learn: valid, pending, gen + 1 (mod 8), age 0, profile, tag, check and
       template written; setup (index, new gen)
   * - lookup
     - miss, slot valid
     - raw
   * - ack (index, gen, check)
     - valid, pending, gen and check equal
     - acknowledged
   * - ack
     - any other
     - no change
   * - nack (index, gen)
     - valid, gen equal
     - pending
   * - nack
     - any other
     - no change
   * - aging visit
     - valid
     - age + 1, freed (valid = 0, generation kept) when the new age reaches
       AGING.limit

Every frame of a pending flow goes out as a setup frame, which also provides the
repetition. Aging visits one slot every AGING.interval (at least 3) core
cycles, round robin, and is off when the interval is 0.

Restorer contexts
-----------------

``u_rst_state`` holds ``{valid, gen[2:0], profile[3:0], 8'b0}`` per slot, and
``u_rst_tmpl0`` to ``u_rst_tmpl3`` hold the far compressor's templates.

- A setup frame with a good link CRC stores template, generation and profile
  and pushes exactly one ack (index, gen, check of what was stored) into the
  outgoing queue. If the queue is full the new ack is dropped. A setup frame
  with an invalid profile byte is restored as raw and stores nothing.
- A compressed frame is restored only if the slot is valid and generation and
  profile are equal. Otherwise the frame is dropped to its end and one nack
  (index, gen) is queued.
- Acks and nacks carried by a link frame reach the lookup only after that
  frame's CRC is found good. This holds for a frame refused for room as well.

Acknowledgment timing
---------------------

One waiting ack rides in the next link frame. An ack that has waited 112 core
cycles goes out in an ack-only frame, but only while the builder is idle, no
lookup result waits, no link byte is left to send and no switch frame is being
received. No link byte is left when the builder's output register is empty and
the radio transmit FIFO is empty as seen from the core (free count 32, taken
from the synchronized read pointer, so it never runs ahead of the port side). A
switch frame is being received while ``sw_frame_active`` is high, from the
frame's first byte at the parser until its lookup result is taken. An ack-only
frame therefore never starts under a frame whose header is still arriving, and
never queues behind the tail of the link frame before it.

The ack-only frame costs a following compressed frame nothing. The latest start
is just before a frame's first byte reaches the parser, at most 40 ns after it
was at the pins (32.5 ns and up to 7.5 ns of clock phase at the crossing into
the core). The last byte of the link frame before has then left the FIFO, so
that frame's minimum gap (last byte and 8 idle cycles) ends at most 9 radio
cycles (90 ns) after the start. The ack-only frame's own path to the pins is
52.5 ns and up to 10 ns of phase, so its first byte is at the pins at most 90
ns after the builder starts it, or 130 ns after the following frame's first
byte. The frame and its gap then hold the radio pins for 17 cycles (170 ns),
and the link is free again at most 300 ns after the following frame's first
byte was at the pins. The shortest compressible header ends 410 ns after its
first byte, so 110 ns are left over. Any wait that remains behind an ack-only
frame still counts inside the 170 ns latency and is not excused.

Generation reuse
----------------

A slot and generation must not be learned again while a frame or ack carrying
the old pair can still be on the link. The check in the ack does not protect
against this on its own (see Protocol model). Two rules enforce it:

- Quiet time. After a core reset or a BIST run the generations restart from 0.
  For QUIET core cycles after the clearing sweep (register 0x04), every lookup
  answers raw and nothing is learned. QUIET must exceed the link round trip,
  including frames held in the far modem and the 112-cycle ack wait. The reset
  value, 131,072 cycles (983 us), is an estimate and is set per installation.
- Aging time. A context is freed at the earliest (AGING.limit - 1) x 256 x
  AGING.interval cycles after it was learned, and a generation comes back after
  8 learnings. Software must keep 8 x (AGING.limit - 1) x 256 x AGING.interval
  core cycles above the link round trip, which also means AGING.limit must be at
  least 2. The reset values (interval 4,096, limit 4) give 25.2 million cycles
  (189 ms).

Resets
======

``rst_n`` feeds one two-flop reset synchronizer per domain (bypassed in test
mode). Soft resets are write-1 pulses in CONTROL. A reset of one domain alone
behaves as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core (``rst_n`` or CONTROL[0])
     - Resets all core logic. ``rst_n`` also resets the SPI slave and the
       register file, the soft reset does not. Both halves of all four async
       FIFOs are reset, both ack queues are emptied and all counters cleared.
       Both state banks are swept (256 cycles, valid = 0). Neither receive path
       accepts a frame until the sweep ends (``core_ready`` = 1), and then only
       from a frame start (``rx_dv`` low, then rising). The quiet time starts
       when the sweep ends.
   * - switch port (CONTROL[1])
     - Resets ``clk_sw`` logic and both halves of the two switch FIFOs. A frame
       on ``sw_tx`` is cut (``sw_tx_en`` drops). The restorer discards the rest
       of the frame it was writing and resumes at the next link frame start. A
       setup frame with a good link CRC stores its context and is acknowledged
       even if its restored output is cut. A switch frame not yet complete in
       the core is ended by the parser with a bad FCS, so its link CRC is
       inverted. Frames that start at ``sw_rx`` more than 150 ns after the
       rising ``spi_sclk`` edge of the CONTROL write's 32nd data bit are
       received.
   * - radio port (CONTROL[2])
     - Resets ``clk_rd`` logic and both halves of the two radio FIFOs. A link
       frame being restored is ended with an inverted FCS on ``sw_tx``. A link
       frame on ``rd_tx`` is cut. Link frames that start at ``rd_rx`` more than
       150 ns after the rising ``spi_sclk`` edge of the CONTROL write's 32nd
       data bit are received.
   * - TAP (``trst_n`` or Test-Logic-Reset)
     - IR = IDCODE, ``test_mode`` = 0, BIST request = 0. A BIST run already
       started completes and its result is held.

A core reset during a BIST run clears the BIST port enables of the macros at
once and ``A_BIST_EN`` two edges later, from a sample of the reset, and the
clearing sweeps start one edge after ``A_BIST_EN`` is low. Every macro thus
sees an idle edge on both ports before and after ``A_BIST_EN`` changes, as the
data sheet requires. The ``A_BIST_EN`` flop has no asynchronous reset, so it is
unknown in simulation until the first clock edge with the reset asserted.

A FIFO reset from either side is applied to both sides (asynchronous assert,
synchronous release in each), and each side's ``ready`` rises only when both
sides are out of reset. While not ready, writes are dropped and reads return
nothing, so no port accepts a transfer while the logic behind it is in reset.

A reset of the core or of a port may lose only the frames that are in flight
when it is asserted, which are those that have started at ``sw_rx`` or ``rd_rx``
and have not yet fully left ``rd_tx`` or ``sw_tx``. Beyond these, frames that
start while a receive path is closed are ignored to their end (see Drops and
errors), and after a core reset the compressed link frames of contexts learned
before it are dropped with a nack until the far compressor has set them up
again. Every other frame leaves byte for byte. A lost frame is either missing at
the output or leaves cut, as a correct prefix of the frame that is shorter than
the frame and does not end in a good FCS or link CRC, so the receiving MAC
discards it. A frame never leaves with altered bytes under a good FCS or CRC.
The TAP reset loses no frame.

Drops and errors
================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Counter
   * - bad input FCS
     - frame sent as its class, link CRC inverted
     - input FCS errors
   * - FCS overlaps the header of a compressible frame (see Compressible frames)
     - frame sent as its class, link CRC inverted
     - input FCS errors
   * - switch frame starts while the path is not accepting
     - ignored to its end
     - none
   * - switch receive FIFO full mid-frame
     - truncated, ended with the error flag, link CRC inverted
     - input FCS errors
   * - bad link CRC
     - nothing stored or acknowledged, restored frame ends with an inverted FCS
     - link CRC errors
   * - reserved type bits set
     - dropped to its end
     - link CRC errors
   * - radio receive error flag (overrun or port reset)
     - treated as a bad link CRC
     - link CRC errors
   * - switch port not accepting, or more than 36 bytes behind the type byte
       (at once or while it waits for 80 free)
     - whole link frame dropped
     - room drops
   * - compressed frame without a matching context
     - dropped, one nack queued
     - context drops, nacks sent
   * - outgoing ack queue full
     - new ack dropped
     - none

Room check
----------

The restorer admits each link frame (ack-only frames excepted) at its type byte
only when the whole restored frame will fit, so a partial frame never reaches
``sw_tx``. It does not compare against the frame length, which is not known at
the type byte and would hold back every long frame. It uses the worst growth
instead. Payload passes one for one, so a restored frame outgrows its link
frame only by its header:

``growth = header - carried - 3``

(the type, index and generation bytes are not restored, and FCS and CRC cancel).
The largest value is 47 bytes, for two-tag GTP-U (0xB). The bound used, 53
bytes, pairs the longest header (62) with the fewest carried bytes (6) and
covers any profile table change. While ``sw_tx`` sits in its inter-frame gap it
drains nothing for up to 20 cycles, while the radio side keeps delivering, which
adds 20 bytes. That gives 73 bytes, and the threshold of 80 leaves 7 bytes for
clock offset and the pointer synchronizer. The free count seen in the core lags
by the synchronizer and can only be too small, which makes the check safe. A
200 ppm offset between the port clocks costs 0.3 bytes over a 1518-byte frame.

A link frame that finds fewer than 80 bytes free waits at its type byte until
``sw_tx`` has drained that far, and the radio receive path keeps its bytes
meanwhile. It is refused instead when the switch port is not accepting (its
free count then reads 0), so a switch side held in reset never stalls the radio
path, or when the radio path backlog passes its limit (below).

The switch transmitter shortens its gap from 20 to 16 idle cycles while more
than 32 bytes wait in its 128-byte FIFO. The watermark must lie below the fill
at which link frames start to wait (48 bytes, 80 free). Otherwise a far switch
running faster than ours would fill the FIFO until frames wait, and the radio
path until they are refused, before any short gap is sent. A watermark of 64 did
exactly that in the bench's offset run (6 room drops in 400 frames and no short
gap).

The radio receive path has a limit of its own. Compressed frames can arrive
faster than the restorer expands them, because it writes at most one byte per
core cycle and stops pulling link bytes while it emits implied, stored and
computed header bytes. The 64-entry async FIFO is therefore followed by a
32-entry FIFO in the core domain that keeps pulling while the restorer stalls,
and a frame is admitted, or kept waiting, only while at most 36 bytes wait
behind its type byte in the two (their fill count, which leaves out the type
byte and the restorer's two input registers). An admitted two-tag GTP-U frame of
64 bytes stops pulling for up to 64 core cycles (4 of context read, 50 header
bytes that are not carried, 3 of checksum, then verdict, commit and four FCS
cycles before the next type byte), in which 49 radio bytes can arrive. The fill
seen by the restorer lags the writes by up to 5 bytes, so the worst case is 36
+ 5 + 49 = 90 of 96 entries. The port's write side sees the read pointer up to
3 entries late, which still leaves room. A refused frame is consumed at one
byte per core cycle, faster than it arrives, so the backlog falls again. Both
refusals count as room drops (counter 0x19).

Delivery carried without loss
-----------------------------

At a link frame's type byte, the bytes still waiting in ``sw_tx`` and those
waiting behind the type byte in the radio path add up to the time by which the
restored frame before it ends after the link frame starts, whatever the restorer
did in between. A restored frame starts on ``sw_tx`` about 30 cycles after its
type byte (29 for a 64-byte two-tag GTP-U frame on an idle link). A link frame
60 cycles ahead of the pace of ``sw_tx`` (interface specification, Frame gaps)
therefore finds the previous restored frame ending at most 60 + 30 - 20 = 70
cycles later. It waits until 48 bytes are left in ``sw_tx``, so at most 22 bytes
wait behind its type byte when it is admitted, 27 as the restorer sees them,
within the limit of 36. A restored frame whose link frame carries an ack starts
about 4 cycles later, which still leaves 5 bytes. The header expansion that
follows still peaks within the 90 entries derived above. The restorer's unit
bench peaks at 55 of 96 entries in the pace case of two-tag GTP-U and at 69 in
its random stream under the rule, with the switch FIFO at 117 of 128.

A Casarca-HCE starts a raw link frame as soon as it finds the frame raw (at the
EtherType) and a setup or compressed one after the header and the lookup. At
its radio output a raw link frame starts 28 cycles after its switch frame, and
a compressed one with a 58-byte header 72 cycles after it (bench, looped-back
test). With its switch port at line rate, its link frames
are therefore ahead of the pace by at most the spread of that delay, 44 cycles,
or 48 with the 62-byte header of two-tag TCP, and less when a raw link frame
has to wait behind the one before.

Memories and the lookup pipeline
================================

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Content
   * - ``u_cmp_state``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - compressor state word
   * - ``u_cmp_tmpl0`` to ``u_cmp_tmpl3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - template bytes 0 to 7, 8 to 15, 16 to 23, 24 to 31
   * - ``u_rst_tmpl0`` to ``u_rst_tmpl3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - far compressor's templates
   * - ``u_rst_state``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - restorer state word

Every macro sits behind ``hce_sram_256x64`` or ``hce_sram_256x16``. ``A_DLY``
is tied high, ``A_BM`` and ``A_BIST_BM`` are all ones, and ``A_CLK`` and
``A_BIST_CLK`` share one clock leaf.

SRAM read path
--------------

Read data leaves the macro 5.15 to 5.45 ns after the clock at the slow corner.
Of the 7.5 ns period, 0.25 ns go to uncertainty, leaving 1.8 ns, and after flop
setup and derate about 1.4 ns remain (estimate, from the macro Liberty and
typical flop setup). Read data therefore goes straight into a register placed at
the macro pins, and all compare logic runs in the next cycle.

State bank pipeline
-------------------

The state bank has one port used by lookups, acks, nacks, aging visits and
the clearing sweep.

- An operation reads at edge e, its data is registered at e+1, it compares and
  decides in the following cycle, and it writes at e+2. Every operation writes
  its word back at e+2, changed or not, so the macro's enable (0.32 ns setup at
  the slow corner) never waits for the 256-bit compare, whose result only
  reaches the data pins, whose setup time is -0.9 ns.
- A read may issue at any edge that is not a write edge, so two operations
  overlap.
- The one bypass: an operation that read at e+1 takes the write data of the
  operation writing at e+2 when the indexes are equal.
- At most one operation other than a lookup is in flight. Lookups have priority
  over acks and nacks, and these over aging visits.
- Acks, nacks and aging visits do not issue while the parser has a header open
  (``lk_req_window``, from a frame's start to its request), so a lookup never
  waits behind one of them. Without this rule a lookup waited one cycle behind
  an aging visit in the decide stage, and the bench measured 171.8 ns of
  latency for an untagged GTP-U frame under aging at the shortest interval.
- A lookup therefore never waits, and the pipeline model, which still allows
  the one-cycle wait, bounds it at one cycle. Lookups are at least 64 cycles
  apart, so template banks are written only by learning lookups and need no
  bypass.
- The clearing sweep writes one slot per cycle after a core reset and after
  BIST. Lookups, acks and aging wait for ``cmp_clear_done``.
- ``lookup_hold`` lets operations in flight finish, accepts no new ones and
  then raises ``lookup_idle``.

Results leave the lookup in request order.

Latency
=======

Compressor latency runs from the later of the last header byte at the pins and
the end of the previous link frame's minimum gap, to the first link byte at the
pins. The last header byte counts from the ``sw_rx_clk`` rising edge that
launches it, one port cycle before the receive register captures it. The radio
port is no faster than the switch port, so a frame that follows a longer link
frame waits for the link. The testbench drives each switch byte 4.0 ns after
its launch edge, checks every frame against 170 ns plus its measured wait, and
reports the largest compressor latency for each profile, from the launch edge
to the launch of the first link byte at ``rd_txd`` (no pad delays).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - receive register and async FIFO into the core
     - 10 + 3 x 7.5 = 32.5 ns
   * - last byte classified, signature final
     - 2 x 7.5 = 15 ns
   * - lookup read, register, decide
     - 3 x 7.5 = 22.5 ns
   * - builder emits the type byte
     - 2 x 7.5 = 15 ns
   * - async FIFO into ``clk_rd``, read and output registers
     - 7.5 + 4 x 10 = 47.5 ns
   * - arbitration wait, input and output pads
     - 7.5 + 5 = 12.5 ns
   * - clock phase at the crossings into the core and into ``clk_rd``
     - up to 7.5 + 10 = 17.5 ns
   * - total
     - 162.5 ns, 7.5 ns spare

The figures are cycle counts with pad delays estimated from typical data. The
bench measures at most 159.9 ns without pads over every phase of the radio
clock (``test=latency``, every profile within 1.1 ns of that), so about 165 ns
at the pins with the pads (estimate). The
radio transmitter starts a link frame as soon as its first byte is in the FIFO.
A start threshold of 16 bytes would hold a UDP or GTP-U compressed frame (3
header-derived bytes plus 6 carried) until its seventh payload byte had arrived
from the switch, about 178 ns after the last header byte, and a threshold of two
bytes would cost one more core cycle of the 7.5 ns spare. Starting on the first byte cannot underrun, because the builder
writes every byte of a link frame in consecutive core cycles while the frame
buffer holds it. Every link frame has at least 9 bytes ready before its first
payload byte is needed, and that head start is worth at least 125 ns against a
payload arriving at the same byte rate, while 200 ppm of clock
offset costs 0.3 bytes over a 1518-byte frame.

BIST
====

The TAP's BIST_RUN instruction raises the BIST request, which is synchronized
into ``clk_core``. The engine then works in steps:

1. It closes admission at both ports (``rx_close``, which clears
   ``core_ready``), so each port takes no frame that starts later. It then
   waits until every admitted frame has left the receive paths: at least 16
   cycles, both ports idle (no frame open at the port, FIFO read side empty),
   and the parser and restorer idle. Only then does it hold the parser and
   restorer (``rx_hold``), stop lookups and aging (``lookup_hold``) and empty
   both ack queues.
2. It holds MEN and BIST_MEN of every macro low for two cycles, raises
   ``A_BIST_EN`` and waits two more idle cycles.
3. It runs March C- on all ten macros in parallel: up(w0), up(r0,w1),
   up(r1,w0), down(r0,w1), down(r1,w0), up(r0). The data background is all
   zeros or all ones, and each read is compared one cycle later.
4. It waits two idle cycles, drops ``A_BIST_EN`` and waits two more.
5. It runs both clearing sweeps.
6. It reopens the receive paths at a frame start and starts the quiet time.

The 16 cycles cover a frame admitted just before the close reached a port. The
close takes one core cycle to ``core_ready`` and three port cycles through the
port's synchronizer, and the port's frame flag takes one port cycle and four
core cycles back (two synchronizer stages, one register and a cycle of
metastability), 75 ns or 10 cycles in all. The flag falls one port cycle after
the frame's last FIFO write, so the write pointer reaches the core first. A
port whose clock is stopped between frames reads idle and does not hold up the
run.

A BIST run cuts no frame, and the frames in flight when it starts leave byte for
byte. Frames that start at ``sw_rx`` or ``rd_rx`` between the closing in step 1
and the reopening in step 6 are ignored to their end, the acks waiting in both
queues are lost, and after the sweeps the compressed link frames of earlier
contexts are dropped with a nack, as after a core reset. No other frame is lost.

The result (done, fail, fail map) is held until the next run, and any reset
that resets the engine clears it. Its bits reach TCK through separate
synchronizers, so the engine changes them in a fixed order, two core cycles
apart. Running rises two cycles before the old result clears. Fail and the fail
map are final two cycles before done rises, and running falls two cycles after
done rises. Fail map bit 0 is ``u_cmp_state``, bits 1 to
4 ``u_cmp_tmpl0`` to ``u_cmp_tmpl3``, bits 5 to 8 ``u_rst_tmpl0`` to
``u_rst_tmpl3`` and bit 9 ``u_rst_state``.

March C- takes 10N operations, 2,560 cycles for N = 256. On an idle chip a run
takes about 3 (synchronizer) + 17 + 4 + 2,561 + 4 + 256 + 2 = 2,847 cycles. Under
traffic the drain adds at most one 1518-byte frame received and one link frame
sent, about 4,100 cycles, for about 6,900 in all. Both are estimates and far
below the limit of 30,000 cycles.

Floorplan and clocking
======================

Area and outline
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - nine 256x64 macros, 784.48 x 118.78 um
     - 838,625 um2
   * - one 256x16 macro, 236.8 x 118.78 um
     - 28,127 um2
   * - standard cells on the routed database, with scan, tree, repair and
       antenna diodes (first routed pass, runs/08)
     - 974,000 um2
   * - total
     - 1,840,752 um2

The planning estimate for the cells was 600,000 um2. The first routed pass held
974,000 um2, so at 52% utilization the core is 3.54 mm2. Portrait at 1 wide to
1.3 high gives 1,650 x 2,145 um, and the flow rounds that to whole sites and rows
(1,650.24 x 2,143.26 um).

Each of the west and east sides needs 24 pads of 80 um, 1,920 um of pad row,
against 2,143 um of core height. If the pad rows ever need more, the ring grows
and the core keeps its 52%. Corner cells are 180 x 180 um.

Placement
---------

- The compressor's five macros form a stack in the centre of the north half,
  flush with the north core edge. The restorer's five mirror it in the south
  half.
- Each stack is built from face-to-face pairs sharing one pin channel of
  120 um, with the state bank in the middle. The compressor's channel between
  the state bank and template bank 2 is 140 um, because it also holds the
  decision logic and the state bank's pins. Back-to-back macros keep a 20 um
  gap. Macros are placed R0 or MX only.
- Each template bank's compare slice, read register and template slice sit in
  that bank's channel. Only four match bits travel to the decision logic next
  to the state bank.
- The west strip holds the switch port, the parser (north) and the restorer's
  output stage (south). The east strip holds the builder and radio transmit
  (north) and radio receive and the restorer front end (south). The band
  between the stacks holds the BIST engine and the ack queues. Registers and
  TAP sit at the north edge.
- ``sw_rx*`` pads are on the upper west side, ``sw_tx*`` on the lower west,
  ``rd_tx*`` on the upper east and ``rd_rx*`` on the lower east. Each port
  clock pad is at the middle of its side, and ``tdo`` is next to ``tck``.

The picture shows the cells of run 18's final database coloured by unit, with
the macros outlined (``make floorplan-picture``).

.. image:: casarca_units.png

Clock
-----

The core clock enters at the south-west corner and runs on a buffered trunk
with a double-width rule to the core centre, where it is balanced. Insertion
must stay under 3.5 ns from the pad and skew under 0.6 ns in each domain.

The forwarded port clocks are taken from the port clock trees through an
inverter (``u_sw_tx_clk_inv``, ``u_rd_tx_clk_inv``), so their rising edge comes
half a port period after the rising edge that launches the output data. We
write D for the data arrival at its pin after the launching edge, and C for the
forwarded clock's arrival at its pin after the port clock's falling edge. The
output budgets and the uncertainties then give a 4.15 ns window:

- setup: D - C <= 5.0 - 4.5 - 0.3 = 0.2 ns
- hold: D - C >= -5.0 + 1.0 + 0.05 = -3.95 ns

The port clock's high time may differ from half the period by 0.3 ns
(doc/interface.rst, Port timing), and that moves C against D one for one. The
constraints add it to the uncertainty of each check from a port clock to its
forwarded clock, which leaves a 3.55 ns window (D - C from -3.65 to -0.1 ns).
The clock pins are also timed with board edges of 0.8 to 1.2 ns, since the input
pad's fall delay follows the edge.

Without added delay, D - C spans -0.33 to 2.24 ns at the slow corner and -0.74
to 0.67 ns at the fast corner (run 18's database after CTS, with its data delay
chains removed and the inverters in place). Bits 0 to 3 are the latest,
because they pass the test-mode mux and its repeaters. The input pad's fall is
1.07 ns (slow) and 0.83 ns (fast) slower than its rise, and that lands on the
clock, which helps. The rest of the delay is a chain of six cells in front of
each inverter. The inverter drives the pad itself, because a weak edge makes
the 8 pF pad about 0.7 ns slower.

With those figures the chain's delay X must meet the window at both corners,
with the early derate on setup and the late one on hold:

- slow: 2.15 ns <= X <= 3.45 ns
- fast: 0.50 ns <= X <= 3.06 ns

The delay cells are 2.37 (``sg13g2_dlygate4sd3_1``) to 2.5 (``sg13g2_buf_1``)
times slower at the slow corner, so the slow range binds. About 2.8 ns at the
slow corner (1.2 ns at the fast one) leaves about 0.65 ns for slow setup, slow
hold and fast setup alike, and 2 ns for fast hold, before the 0.3 ns of high-time
tolerance on each side. Fast setup therefore counts on these pins, unlike
elsewhere.

The chain is chosen from timing sessions of one corner each, for the largest
worst slack over the nine pins of its port at both corners, with hold counted
0.1 ns short. The chains and inverters are don't-touch afterwards. In the
current flow both ports take chain 011233 (``sg13g2_dlygate4sd3_1``, two
``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd1_1`` and two ``sg13g2_buf_1``),
1.74 ns at the slow corner and 0.74 ns at the fast one. That is less than the
estimate above, because before the chain D - C is about 1.1 ns smaller at the
slow corner than in run 18, 0.5 ns of it from a longer tree in front of the
inverters. After CTS the worst transmit slack is 0.70 ns (``sw_txd[0]``, slow
setup), where run 18 had 0.10 ns at the same stage.

Power
-----

A core ring on TopMetal1 and TopMetal2 is fed by the ten core supply pads. The
mesh uses TopMetal2 horizontal and TopMetal1 vertical straps, with Metal5
straps crossing the macros' Metal4 supply pins. No TopMetal1 strap may cross
the east or west halo edge of a macro, because the macro's Metal5 straps are
then stretched over the rail via stacks outside it, so the strap offset is
derived from the macro places. Signals route on Metal1 to
TopMetal1.

The static drop limit is 2% of 1.2 V (24 mV) per rail at 1.25 times the worst
workload, so the drop at the unscaled workload must stay under 19.2 mV (1.6%).
The candidates are line rate with minimum frames, BIST on all ten macros and
scan shift. BIST is expected to be the worst: about 55 pJ per access per 256x64
macro gives 10 x 55 pJ x 133.3 MHz = 73 mW, or 61 mA, about 12 mA per VDD pad
(estimate, typical Liberty).

Scan
----

Eight chains enter on ``sw_rxd[3:0]`` and ``rd_rxd[3:0]`` and leave on
``sw_txd[3:0]`` and ``rd_txd[3:0]``. With F scan flops each chain holds
ceil(F / 8) flops, and the longest and shortest chain may differ by at most 2%
of the longest. For an estimated 7,000 flops (frame buffer 1,408, FIFOs 2,240,
counters 512, template, pipeline and control registers) a chain is 875 flops
long, the allowed spread is 17 flops and one load at 25 MHz takes 35 us. Chains
are ordered by placement, with lockup latches where a chain changes domain, and
TAP flops are not scanned.

Budgets summary
===============

.. list-table::
   :header-rows: 1

   * - Budget
     - Derived value
     - Limit
   * - compressor latency
     - 162.5 ns (159.9 ns measured without pads)
     - 170 ns
   * - worst link frame with gap
     - 79 cycles
     - 84 cycles
   * - SRAM read to register
     - about 1.4 ns slack (estimate)
     - positive
   * - room threshold
     - 73 bytes needed
     - 80 bytes
   * - BIST run
     - 2,828 cycles idle, about 6,900 under traffic (estimate)
     - 30,000 cycles
   * - static IR drop at the unscaled workload
     - to be measured
     - 1.6%
   * - ``tdo`` at 40% of TCK
     - needs about 5.2 ns
     - 3.7 ns, a listed miss by 1.5 ns

Protocol model
==============

The handshake and the lookup pipeline are model-checked in Murphi with rumur
(``make model``, under five minutes on four threads). The message model has two
slots, a 2-bit generation, a lossy in-order link of two entries each way,
setup, compressed, ack and nack messages, aging (limit 2), and resets of either
end. The 16-bit check is abstracted as the exact pair of template and profile.
Flows 0 and 1 differ only in profile and are given colliding tags, and flow 2
has another template with the profile of flow 0. All three share slot 0. A
second run moves flow 2 to slot 1 with a 1-bit generation to keep within the
time limit. A message that a state does not expect is an error.

It checks these properties:

- Ownership: an acknowledged compressor context and a valid far restorer
  context on the same slot have the same generation, template and profile.
- Data: a compressed frame is restored only from its own flow's template and
  profile.
- Order: while a context is acknowledged, no setup frame for its slot and
  generation with another flow is still on the link.
- Deadlock freedom: from every state, every flow can still reach acknowledged
  once the link stops losing.

The pipeline model runs the state bank cycle by cycle with two slots, lookups,
acks, nacks, aging visits, the clearing sweep, BIST hold, the one bypass and the
one stall. Every write is compared with a shadow bank to which each operation is
applied whole in write order, and every lookup's wait is bounded to one cycle.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Design change
     - Result
   * - message
     - none
     - pass, 749,076 states
   * - message_two_slot
     - flow 2 on slot 1, 1-bit generation
     - pass, 2,628,180 states
   * - message_one_reset
     - no generation guard, no aging, one compressor reset
     - pass, 3,296 states
   * - message_no_guard
     - no generation guard, no aging
     - order or ownership fails (counterexample 1)
   * - message_no_guard_data
     - as above, data check only
     - data fails (counterexample 1)
   * - message_wrap
     - no generation guard, no resets
     - order or ownership fails (counterexample 2)
   * - message_wrap_data
     - as above, data check only
     - data fails (counterexample 2)
   * - message_no_check
     - ack without check, one reset, no aging
     - order or ownership fails (counterexample 3)
   * - message_check_no_profile
     - check without profile, one reset, no aging
     - order or ownership fails (counterexample 4)
   * - message_lookup_no_profile
     - lookup compare without profile
     - data fails (counterexample 5)
   * - pipeline
     - none
     - pass, 3,421,818 states
   * - pipeline_no_bypass
     - no bypass
     - lost update (counterexample 6)
   * - pipeline_two_in_flight
     - two non-lookup operations in flight
     - lookup waits two cycles (counterexample 7)

With four threads the first property to fail in a protocol run can change
from run to run, so these runs accept either. The runs marked data check only
remove order and ownership and must end in a wrong restoration.

Findings
--------

- The check in the ack covers one compressor reset, but not two inside one link
  round trip (counterexample 1). Generations restart at 0 after each reset, so
  a stale ack from the first incarnation of a context can acknowledge an equal
  context learned after the second reset, while a setup frame of another flow
  sent between the resets is still on its way and overwrites the far context.
  The following compressed frames are restored with the wrong header and a good
  FCS. The quiet time fixes this.
- The same happens without any reset when a slot's generation wraps while an
  old ack is still in flight (counterexample 2). The aging-time rule fixes this.
- With the generation guard in place, the model passes even without the check.
  We keep the check because it covers a reset whose quiet time was set shorter
  than the real round trip, as the one-reset run shows.
- The profile must take part in the check (counterexample 4) and in the lookup
  compare (counterexample 5). The restorer's profile compare alone only turns a
  mismatch into drops and nacks.
- Every message is handled in every state, and no state of either model is a
  deadlock.

Decisions
---------

- Messages on the link survive a reset of either end, because a frame on the
  air cannot be recalled. Frames lost from the reset chip's FIFOs are covered
  by the loss rule.
- A duplicate ack for an acknowledged context, and a nack for a pending one,
  change nothing.
- A restorer stores every good setup frame, whatever it held before.
- BIST leaves the state bank in any state, and only the sweep is relied on.

Left out
--------

- The message model abstracts link CRC errors, room drops and a full ack queue
  as losses, and has no raw frames or reverse-direction data.
- CRC-16 collisions are not modelled (the check is exact). Tag collisions are
  assumed only for flows 0 and 1.
- Time is not modelled. The quiet time and the aging-time rule appear as one
  condition: a slot does not learn a generation while a message with that slot
  and generation is still in flight.
- Generations are 2 bits (1 bit in the two-slot run and the pipeline model)
  instead of 3, with link queues of two entries and an aging limit of 2.
- The pipeline model leaves out the template banks, the result FIFO and its
  back-pressure, the aging timer and round-robin pointer (any slot may be
  visited), and spaces lookups by letting a new one arrive only after the last
  has left.

Verification
============

The testbench runs as ``test=workload``, ``test=bist``, ``test=resets``,
``test=profiles``, ``test=errors``, ``test=bursts``, ``test=aging``,
``test=tap_spi``, ``test=review`` and ``test=offset``. It prints
``FIGURE line_rate_mbps`` (the smaller delivered rate of the two directions with
back-to-back 64-byte frames on both ports), ``FIGURE compress_latency_ns`` and
``FIGURE bist_cycles``. Every frame is checked against 170 ns plus its measured
wait for the link.

Cases from the model counterexamples
------------------------------------

The loopback must hold link frames for a programmable delay to build cases 1
and 2.

1. Two core resets inside one link round trip (``test=resets``). Flow Y learns
   slot i and its setup frame is delayed on the link. Reset, flow X learns
   (i, 1) and the far end stores it and acks. Reset again, flow Y learns (i, 1)
   again and the stale ack acknowledges it while X's setup frame is still on
   the link. With QUIET above the delay, every frame is raw until the link has
   drained and Y's frames restore correctly. With QUIET set below the delay the
   testbench must see the failure, which shows the case is built right.
2. Generation wrap (``test=aging``). One slot is relearned 8 times by
   alternating flows while an ack is held on the link. With the aging-time rule
   met, no compressed frame is restored with a wrong header. With AGING.limit 1
   and a small interval the testbench must see the failure.
3. Stale ack after a reset (``test=resets``). Core reset with a context
   pending, a new flow learns the same slot and generation, and its setup frame
   is dropped. The old ack arrives and must not acknowledge the new flow.
4. Two flows on one slot that differ only in profile (``test=profiles``). The
   second never hits the first's context, and a stale ack of the first never
   acknowledges the second.
5. Same as case 4 with the first context acknowledged. Frames of the second
   flow go raw, never compressed under the first's profile.
6. A learning lookup on slot i followed one cycle later by an ack for (i, new
   gen) (``test=review``). The ack must see the learned word and acknowledge.
7. Back-to-back ack and aging visit, then a lookup ready two cycles after the
   ack (``test=review``). The lookup must read one cycle later at most.

Cases for the six rules
-----------------------

- Recomputed fields: IPv4 fragments, UDP length not equal to total length - 20,
  GTP-U length mismatch and a bad IPv4 checksum, each sent raw and restored byte
  for byte (``test=profiles``).
- Room check: a burst of 32 compressed frames at 8 idle cycles, whole-frame
  drops only and counted, and 1518-byte frames through an acknowledged context
  admitted once the FIFO has 80 free (``test=bursts``).
- Profile in signature, check and compare: cases 4 and 5 above.
- Each reset alone in mid-traffic, and a frame in the first cycle after each
  reset ends (``test=resets``).
- An ack waiting while switch frames arrive back to back rides in traffic, no
  ack-only frame starts while ``sw_frame_active`` is high, and latency stays
  within 170 ns (``test=workload``).
- An ack that comes due while the builder finishes a 1,400 to 1,518-byte setup
  frame, with a short frame of a new flow 23 to 28 or 50 to 64 idle cycles
  behind it and the radio clock 100 ppm slow. The ack rides in the short
  frame's link frame or leaves alone right after the long one, and the short
  frame's latency stays within 170 ns (``test=latency``).
- BIST_RUN during traffic: both receive paths close at frame boundaries, drain,
  ack queues empty, and the paths reopen after both sweeps (``test=bist``).

Trial 95 and run 96: ack-only frames wait for the radio transmit FIFO
=====================================================================

An ack-only frame could start while the radio transmit FIFO still held the
tail of the link frame before it. It then left right after that frame's minimum
gap and held the next setup frame back by its own 17 cycles. With the radio
clock 100 ppm slow this gave 170.017 ns of latency on a 64-byte frame that
followed a 1,400 to 1,518-byte frame after 23 to 28 idle cycles.

Cause and fix
-------------

The builder started an ack-only frame when it was idle, no lookup result
waited, the ack had waited 112 cycles and ``sw_frame_active`` was low. It did
not look at the bytes it had already written. The builder finishes a long frame
once its last bytes are in the 32-entry FIFO, about 300 ns before they leave
``rd_txd``, so an ack that came due during the long frame started at once.

9385eb9 adds ``rd_tx_empty`` from the radio port (the FIFO's core-side free
count at 32) and starts an ack-only frame only when it is high and the
builder's output register is empty. The specification (Acknowledgment timing)
derives the new bound: the ack-only frame's first byte is at the pins at most
130 ns after the following frame's first byte, and the link is free again
300 ns after it, 110 ns before the shortest compressible header ends.

Tests
-----

f101b62 adds the case to ``test=latency`` with the radio clock at 10.001 ns: a
new flow's 1,400, 1,459 or 1,518-byte setup frame, a far setup frame of a new
flow 2.5 to 3.5 us after its first byte, and a short frame of another new flow
23 to 28 idle cycles (18 cases) or 50 to 64 idle cycles (15 cases) behind it.
Each case checks that the ack was owed, came due while the builder wrote the
long frame, and left in the next link frame. c63efed holds an ack-only frame's
first byte to 130 ns after a switch frame's first byte (250 ns before).

.. list-table::
   :header-rows: 1

   * - Build
     - ``+test=profiles,latency``
   * - RTL of b81b239
     - ``BENCH FAIL (29 errors)``: 18 of 18 close cases send the ack alone,
       390.4 to 444.0 ns after the short frame's first byte, and 11 reach
       ``latency 170.017 ns exceeds 170 ns``
   * - RTL of 9385eb9
     - pass: the ack rides in the short frame in 18 of 18 close cases, at most
       159.949 ns; in the later group it leaves alone 10 times, at most
       126.0 ns after the short frame's first byte, and the short frame reads
       at most 157.982 ns

The builder unit bench models the FIFO's fill and checks every ack-only start.
An ack at its limit waits behind bytes in the FIFO and behind a held last byte,
and starts in the cycle the FIFO runs empty. Without the new start condition it
reports 2 errors, and with ``rd_tx_empty`` alone 1 (the held last byte).
``signoff run --only bench`` passed 18 of 18 items on c63efed, and ``.ci/run``
passed on a fresh clone of c63efed with an empty HOME, with mutants 29 of 30 and
18 of 20 and the same three survivors.

Layout
------

Trial 95 built b81b239 with the RTL of 9385eb9 from an empty folder (``make
eco``, 8 threads). Its layout inputs are those of c63efed. Run 96 was ``make
signoff SIGNOFF_FLAGS=--record`` in a fresh clone of c63efed with an empty build
folder. Its placement read the same legalized HPWL as trial 95 (2,291,654 um),
and its detailed route repeated trial 95's marker counts round for round (18,659,
3,472, 2,875, 255, 182, 163, 157, 139, 136, 127, 103). At trial 95's pace it
could not have reached the sign-off within the session, so it was stopped in
its eleventh round.

The new placement routes badly in the pin channel between the compressor's state
bank and its template bank 2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 91 (RTL of db29e88)
     - Trial 95 (RTL of 9385eb9)
   * - cells in the state and template 2 channel, placed
     - 4,692
     - 4,541
   * - gcells in the first global route's congestion report
     - 19
     - 362, most of them in that channel
   * - setup after repair at global route (estimate)
     - +0.058 ns
     - -0.395 ns
   * - detailed route
     - 8.4 min, 0 markers after 5 rounds
     - 53.3 min, 3 markers after 30 rounds (Metal5 short and TopMetal1 spacing
       over template bank 2), 1 antenna net after the antenna round
   * - setup at the first extraction, slow
     - -2.461 ns
     - -6.947 ns, TNS -780.8 ns
   * - first ECO pass, first detailed route round
     - about 1 minute
     - 27,367 markers in 8 minutes

The worst path at the first extraction runs from ``u_lookup.s2_lookup`` to
A_DIN[32] of the state bank. Its inverter drives 0.470 pF and its last hold
delay cell 0.504 pF. Probe 97 read the routed extent of the last net: x 697 to
1641 um, while both of its pins lie inside the stack's 788 to 1572 um. The
router took these nets round the ends of the stack, so the channel ran out of
tracks in detailed routing where the global route had none over its capacity.

What is not shown
-----------------

The new RTL has no layout that has been signed off. Trial 95's ECO round was
still in its first pass when this record was written. No change to the
floorplan, the fences or the placement density was tried, so the cause of the
channel's shortage of tracks is shown only by the figures above. The tdo row of
the pending list still gives earlier runs' figures.

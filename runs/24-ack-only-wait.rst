Runs 96 and 100: ack-only frames wait for the radio transmit FIFO
=================================================================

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
   * - RTL of b81b239, bench of f101b62 (250 ns start check)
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
passed on fresh clones of c63efed and 3291e1a with an empty HOME, with mutants
29 of 30 and 18 of 20 and the same three survivors.

Layout
------

Trial 95 built b81b239 with the RTL of 9385eb9 from an empty folder (``make
eco``, 8 threads). Its layout inputs are those of c63efed. Run 96 was ``make
signoff SIGNOFF_FLAGS=--record`` in a fresh clone of c63efed with an empty build
folder. Its placement read the same legalized HPWL as trial 95 (2,291,654 um),
and its detailed route repeated trial 95's marker counts round for round (18,659,
3,472, 2,875, 255, 182, 163, 157, 139, 136, 127, 103). Trial 95's first ECO
pass had then routed only two rounds in about 20 minutes, so run 96 was stopped
in its eleventh round.

The new placement routes badly in the pin channel between the compressor's state
bank and its template bank 2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 91 (RTL of db29e88)
     - Trial 95 (RTL of 9385eb9)
   * - placed cells in that channel, within the stack's width
     - 2,497 (44,945 um2)
     - 2,515 (45,507 um2)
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
     - 15,031 markers in 2.9 minutes (run 93 on run 91's route)
     - 27,367 markers in 8 minutes

The worst path at the first extraction runs from ``u_lookup.s2_lookup`` to
A_DIN[32] of the state bank. Its inverter drives 0.470 pF and its last hold
delay cell 0.504 pF. Probe 97 read the routed extent of the last net: x 697 to
1641 um, while both of its pins lie inside the stack's 788 to 1572 um. The
router took these nets round the ends of the stack. Probe 98 repeated the first
route with the markers written after every round. From the fourth round on,
nearly all of them lay at x 1000 to 1200 um on the two macro edges that face
the channel (y 1850 to 1900 and 2000 to 2050 um), on Metal4, Metal5 and
TopMetal1, where the nets climb out of the channel to cross the banks:

.. code-block:: text

   round 4: 182 markers, Metal5 71, TopMetal1 58, Metal4 37, Metal2 12
   round 9: 127 markers, TopMetal1 52, Metal4 44, Metal5 28

The channel holds template bank 2's compare slice, the decision logic and the
state bank's pins with their hold chains and ties. Within the stack's width the
placed cells fill 48% of it in both placements, so the shortage is of tracks,
not of sites.

Fix
---

3291e1a makes that channel 140 um and leaves the other three at 120 um. Template
banks 2 and 3 move 20 um south, and the space between the two stacks narrows
from 393 to 373 um. Trial 99 ran the new floorplan with the RTL of 9385eb9 to
the first route:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 95 (120 um)
     - Trial 99 (140 um)
   * - congested gcells in the first global route
     - 362
     - none (no report written)
   * - setup after repair at global route (estimate)
     - -0.395 ns
     - -0.054 ns
   * - detailed route markers by round
     - 18,659, 3,472, 2,875, 255, 182 ... 3 after 30 rounds
     - 12,719, 1,861, 1,224, 17, 0
   * - detailed route time
     - 53.3 min
     - 8.4 min, 1 antenna net for the antenna round

Run 100
-------

Run 100 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 3291e1a
with an empty build folder (8 threads), followed by ``make handoff``. Its first
route repeated trial 99's marker counts round for round and took 7.8 minutes.
The ECO round read its own routes as follows, and passes 4 and 5 found no miss:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast
     - Detailed route
   * - first extraction
     - -1.080 ns (TNS -19.9 ns)
     - +0.020 ns
     - 7.8 min, 0 markers, 1 antenna net
   * - pass 1
     - -0.069 ns
     - +0.040 ns
     - 11.0 min, 0 markers
   * - pass 2
     - +0.028 ns
     - +0.029 ns
     - 9.1 min, 0 markers
   * - pass 3
     - +0.135 ns
     - +0.051 ns
     - 7.9 min, 0 markers

.. code-block:: text

   OPEN  slack        95 of 105 items passed, 2051 s
           fail output_setup/tap/slow_1p08V_125C: -2.5568 ns (at least 0), u_core.u_tap.tdo$_DFFE_NN0P_/Q to tdo; 1 of 20 endpoints miss
   PASS  drc          3 of 3 items passed, 3671 s
   SIGNOFF OPEN casarca (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Run 100's sign-off and own checks
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run``
     - 28 groups pass, open on ``tdo`` alone (-2.5568 ns slow, -0.4687 ns
       typical, the listed miss). Worst other setup +0.1352 ns (the parser's
       ``tags[1]`` to ``lk_req_signature[12]``), worst hold +0.0511 ns, every
       mode. Routing, DRC on every deck, LVS and antennas pass
   * - bench, gatesim, mutants, coverage
     - 18 of 18, 24 of 24, 29 of 30 and 18 of 20 (survivors 20, 107, 110),
       99.31% and 98.92%
   * - ``scripts/xcheck.sh``, ``scan_shift.sh``, ``bist_gate.sh``
     - pass; 8 chains, 1,956 shifts; 2,872 cycles, faulted macros named
   * - ``scripts/check_targets.tcl``
     - every target passes, 53.73% routed
   * - ``scripts/layout_targets.tcl``
     - every target passes; scan wire 4.81%, hold buffers 2.31% (1,458
       cells), clk_core insertion 2.134 ns and skew 0.229 ns
   * - ``make handoff``
     - ``HANDOFF PASS``, every view read back

.. list-table:: Runs 93 and 100
   :header-rows: 1

   * - Figure
     - Run 93 (RTL of db29e88, 120 um)
     - Run 100 (RTL of 9385eb9, 140 um)
   * - worst setup, slow
     - +0.0536 ns
     - +0.1352 ns
   * - worst hold, fast
     - +0.0565 ns
     - +0.0511 ns
   * - tdo, slow / typical
     - -2.571 / -0.476 ns
     - -2.557 / -0.469 ns
   * - routed utilization
     - 53.79%
     - 53.73%
   * - power at the workload, typical
     - 142.2 mW
     - 142.1 mW
   * - static IR drop, VDD / VSS
     - 0.30% / 0.28%
     - 0.31% / 0.24%

What is not shown
-----------------

Trial 95's ECO round was stopped in its first pass, after two rounds of its
route (27,367 and 10,527 markers in about 20 minutes), so whether that round
could have closed the 120 um layout is not known. Probe 98 was stopped after
its ninth round. The channel's width was judged on one placement of each
floorplan, and no width between 120 and 140 um was tried. The sign-off ran with
the pending list of b81b239, whose ``tdo`` row quoted earlier runs; the row now
gives run 100's figures, and its text is the only change to the list.

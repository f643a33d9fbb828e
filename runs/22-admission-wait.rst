Run 85: a link frame short of switch room waits at its type byte
================================================================

The restorer used to refuse a link frame whole when fewer than 80 entries of
the switch transmit FIFO were free at its type byte. Any backlog of more than
48 bytes on ``sw_tx`` therefore lost the next frame, although the FIFO would
have drained in time. Two deliveries within the interface's old Frame gaps
sentence left such a backlog: a pair of 0xB frames at the minimum gap followed
by frames at the pace of ``sw_tx`` (the fourth link frame found 73 entries
free), and a Casarca-HCE's own link output with mixed frame lengths, where a
raw link frame starts at its EtherType and reaches the far end early against
the compressed link frame before it.

Fix
---

db29e88 holds the type byte instead, while the switch port accepts and at most
36 bytes wait behind it in the radio receive path, which keeps the frame's
bytes meanwhile. A frame is refused only when the switch port is not accepting
or the radio path passes 36 bytes. eec26b8 restates the delivery carried
without loss as a pace rule (interface, Frame gaps: at least 8 idle cycles and
at most 60 cycles ahead of the pace of ``sw_tx``) and derives it in the
specification (Delivery carried without loss): at a type byte the bytes in
``sw_tx`` and behind the type byte add up to the time by which the previous
restored frame ends after the link frame starts, at most 60 + 30 - 20 = 70
under the rule, so at most 22 bytes (27 as seen) wait when the frame is
admitted, against the limit of 36.

Tests
-----

Each new check was run on the restorer of d04f87a (the old RTL) and of db29e88.

.. list-table::
   :header-rows: 1

   * - Check
     - Old RTL
     - db29e88
   * - test=admission, pace case 0xB (17, 17, 153, 34 link bytes at 0, 25,
       109, 329; 59 ahead)
     - fourth refused, 0x19 +1
     - all whole, 0x19 unchanged
   * - test=admission, pace case 0x7 (19, 19, 155, 273 at 0, 27, 111, 331;
       57 ahead)
     - fourth refused, 0x19 +1
     - all whole, 0x19 unchanged
   * - test=admission, 600 switch frames at line rate, radio port looped
       back (204 raw)
     - 6 refused (seeds 2 to 5: 2 to 6)
     - 600 whole and in order; the chip's own output at most 44 cycles
       ahead of the pace
   * - test=admission, two random streams at the rule's limits (162 and
       161 link frames, 65 and 64 at 60 ahead, 40 and 42 at the minimum gap)
     - 25 and 21 refused
     - none refused
   * - restorer unit bench, frame held at 79 free
     - refused
     - held (2 bytes taken), restored at 80
   * - restorer unit bench, backlog passing 36 while held
     - refused with 0 bytes behind
     - refused with 37 behind
   * - restorer unit bench, pace cases 0xB and 0x7
     - fourth refused (72 and 74 free)
     - all restored; radio path peaks 55 and 52 of 96
   * - restorer unit bench, 100-frame random stream under the rule
     - 17 refused
     - none; radio path peaks 69 of 96, switch FIFO 117 of 128

The looped-back test runs the radio clock 4.2 ns behind the switch clock (both
at 10.000 ns). At the bench's usual 1.8 ns the old restorer found 80 entries
free at worst and refused nothing; from 3.2 to 9.2 ns it refused 3 to 10
frames. The loop learns every compressible profile but two-tag TCP (0xA),
whose 62-byte header would put the output 48 cycles ahead by the
specification's derivation, not by a test. A wider stream of the unit bench
(10 seeds of 300 frames, not committed) lost nothing on db29e88, with the radio
path up to 80 of 96 and the switch FIFO up to 123 of 128, and lost 46 to 57 of
every 300 on the old RTL.

Run 85
------

The layout is db29e88 from a fresh clone and an empty build folder (``make
finish NUM_CORES=8``, 08:43 to 11:02). The sign-off and the own checks ran in
the same clone and build folder at eec26b8 (``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record``, then ``make handoff``). eec26b8 changes only benches
and documents after db29e88, so every stage stamp held and make rebuilt
nothing.

.. list-table:: Run 85's stages
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis to clock tree
     - 51,971 cells (run 83: 51,987); placed 49% by the placer's count;
       tree slack -0.215 ns setup, +0.048 ns hold (placement parasitics)
   * - global route
     - no overflow; repair to +0.058 ns, then -2.570 ns setup (TNS -14.355
       ns) after the antenna repair, +0.050 ns hold
   * - detailed route
     - 0 markers, 1 antenna net
   * - ECO pass 1
     - extraction -2.485 ns setup (``u_cmp_state`` A_ADDR[3], A_DIN[30],
       ``u_cmp_tmpl3`` A_REN: SRAM input pins), -0.138 ns hold; 87 drivers
       sized for limits, 159 SRAM pin buffers (run 83: 72), 6 clock-slew
       buffers, 23 cells sized for setup, 26 hold buffers; route to 0
       markers, 0 antenna nets
   * - ECO pass 2
     - extraction -0.089 ns setup, +0.055 ns hold; 6 drivers, 6 SRAM pin
       buffers, 2 cells sized for setup; route to 0 markers
   * - ECO pass 3
     - extraction +0.089 ns setup, +0.055 ns hold; 2 drivers, 6 SRAM pin
       buffers, no setup repair; route to 0 markers (15,016, 2,659, 1,926,
       40, 0), 0 antenna nets
   * - finish
     - sealed and filled GDS at 11:02

The global route's -2.570 ns and the first extraction's -2.485 ns lie on SRAM
input pins of the compressor's state and template 3 macros (an own timing read
of route.odb, ``runs/probes/timing_read.tcl``); the first ECO pass's SRAM pin
buffers and sizing repaired them. Run 83's first extraction read -0.046 ns.
Why this placement left those pins so far behind was not traced.

.. list-table:: Run 85's sign-off (``signoff run``, build/signoff_full, 11:03 to 12:44)
   :header-rows: 1

   * - Group
     - Result
   * - lock, design, size, structure, equiv, placement, crossings (19 of
       19), antenna, bench (18 of 18), lvs, macros, grid, parasitics,
       electrical (46 of 46), corners, coverage, power, routing, exceptions,
       constrained, clocks (70 of 70), sdc, ir, gatesim (24 of 24), rtl,
       mutants, drc (6,058 s, the last group)
     - pass
   * - slack
     - open: ``tdo`` alone, -2.5721 ns slow, -0.4780 ns typical (the listed
       miss); worst other setup +0.0568 ns (``u_lookup.s2_lookup`` to
       ``u_cmp_state`` A_WEN, slow), worst hold +0.0482 ns (``u_cmp_tmpl3``
       A_DIN[60], fast), every mode
   * - mutants
     - 29 of 30 and 18 of 20; survivors 20, 107 and 110, as in runs 82 to 84
   * - coverage
     - 99.31% of lines, 98.92% of branches

The sign-off ended with ``SIGNOFF OPEN casarca (not signed off): 28 passed;
open: slack`` and wrote its 17 figures to runs/signoff.csv. The bench's twelve
runs took 22.8 s together (bursts,admission 7.5 s) and its test=admission notes
read:

.. code-block:: text

   pair then pace, profile 0xb: link frames of 17 17 153 34 bytes, ahead of the pace by 0 59 59 59 (on rd_rxd at most 59), refused: none, room drop counter rose by 0
   looped stream: 600 of 600 frames (204 raw) left sw_tx whole and in order, 0 refused, room drop counter rose by 0
   looped link frames: at most 44 cycles ahead of the pace over 600 frames, 0 at the minimum gap
   stream 1 at the rule's limits: 162 link frames (27 raw), 65 at 60 cycles ahead of the pace and 40 at the minimum gap (on rd_rxd 65 and 40, at most 60 ahead), 0 refused, room drop counter rose by 0

.. list-table:: Run 85's own checks on its final database
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/xcheck.sh``
     - XCHECK PASS
   * - ``scripts/scan_shift.sh``
     - 8 chains of 978 flops, 1,956 shifts, no mismatch
   * - ``scripts/bist_gate.sh``
     - 2,872 core cycles; good macros, and faults in cmp_tmpl2 (map 008) and
       rst_state (map 200) named
   * - ``scripts/check_targets.tcl``
     - every target passes; utilization 53.79% routed (band 50 to 54%)
   * - ``scripts/layout_targets.tcl``
     - every target passes; clk_core insertion 2.127 ns, skew 0.221 ns; hold
       buffers 2.26% (1,428 cells); scan wire 4.68%; IR at 1.25 x BIST
       1.25% VDD, 1.47% VSS (estimates)
   * - ``make handoff``
     - HANDOFF PASS, every view read back

.. list-table:: Runs 84 and 85
   :header-rows: 1

   * - Figure
     - Run 84 (52b238f)
     - Run 85 (db29e88, sign-off at eec26b8)
   * - worst setup, slow
     - +0.0676 ns
     - +0.0568 ns
   * - worst hold, fast
     - +0.0535 ns
     - +0.0482 ns
   * - tdo, slow / typical
     - -2.555 / -0.468 ns
     - -2.572 / -0.478 ns
   * - routed utilization
     - 53.65%
     - 53.79%
   * - hold buffers
     - 2.09% (1,318 cells)
     - 2.26% (1,428 cells)
   * - power at the workload, typical
     - 141.4 mW
     - 142.3 mW
   * - IR at 1.25 x BIST, VDD / VSS (estimates)
     - 1.21% / 1.11%
     - 1.25% / 1.47%

``.ci/run`` passed on a fresh clone of eec26b8 with an empty HOME (11:25 to
11:55, beside the sign-off at a lower priority).

Not done: the sign-off was not repeated at the commits after eec26b8, which
change the README, run records and wording in the documents: one paragraph of
the specification (3ef6277, the allowance for a link frame that carries an
ack), and the interface's example of pairs under the pace rule with the
specification's room-drop row (e09684d). ``.ci/run`` passed on a fresh clone of
e09684d with an empty HOME (13:51 to 14:20). The rule was not run with the port
clocks offset, and two-tag TCP is not in the looped-back stream.

Continuous integration before run 85
------------------------------------

``.ci/run`` passed on fresh clones with an empty HOME of f4ff4eb (13 minutes),
40c643e (about 9 minutes), 0247dfc (about 30 minutes beside run 82's sign-off)
and 0d466a3 (about 20 minutes beside run 84's sign-off), and also on 6f49074,
8f631db, cb311a2, 4b697d5 and at its landing 2679189. On 6b26c94 and on
f91c890 (the fitted wire model) ``make ci-layout`` passed on a fresh clone with
an empty HOME (f91c890 at NUM_CORES=1).

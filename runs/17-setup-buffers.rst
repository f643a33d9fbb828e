Buffers for weak gates on setup paths, and the ECO routes that did not finish (runs 64 and 66)
=============================================================================================

Run 53's sign-off (runs/16) left setup at -0.453 ns on the lookup's result FIFO.
Its worst path runs from a compare slice 3 template register through the match
logic, and three gates take most of the miss:

.. list-table:: Run 53's worst setup path, slow corner (sign-off report)
   :header-rows: 1

   * - Gate
     - Load
     - Delay
   * - ``_81969_`` xnor2_1
     - 84.3 fF
     - 0.942 ns
   * - ``_44152_`` and3_2
     - 182.9 fF
     - 0.788 ns
   * - ``_44183_`` nand4_1
     - 34.8 fF
     - 0.684 ns
   * - ``_64148_`` o21ai_1
     - 36.1 fF
     - 0.526 ns

The kit has no stronger size of any of them, and the ECO round repairs setup by
sizing alone, so it could not touch them. In run 64's and run 66's first pass the
setup repair made 9 resizes and its view stayed at -0.704 ns, the figure it
started from.

The change (8192ac4)
--------------------

- ``setup_buffer_round`` (first pass only): a gate on a path short of 0.05 ns
  that takes at least 0.4 ns, drives at least 20 fF and has no stronger size gets
  a buffer beside its output that takes over the whole net (buf_2 below 50 fF,
  buf_4 below 120 fF, buf_8 above). The second pass then sizes on the buffers'
  own extracted wires.
- ``heavy_net_round`` (both passes): a net still over 450 fF whose driver has no
  stronger size gets a repeater halfway between the driver and the centre of its
  loads. Run 53's one capacitance miss was such a net (net2183, a buf_16 with
  2,360 um of wire, 514.4 fF).

Probe 65 (``runs/probes/probe65_setup_buffers.tcl``) runs both rounds on run 53's
``eco.odb`` with its extraction. They pick net2183 (481.1 fF in the round's view)
and six gates: the four above (0.44 to 0.81 ns in that view) and two more
o21ai_1 cells. The round's view then read -0.749 ns where it had read -0.274 ns.
After ``insert_buffer`` the extracted network stays on the net that the gate
still drives, so the gate is timed as driving the whole wire while the buffer
drives none. Both rounds therefore run after every other repair step of the
pass.

Probe 68: an estimate of the gain
---------------------------------

``runs/probes/probe68_setup_buffer_estimate.tcl`` repeats probe 65 on the same
database, legalizes, and reads setup on estimated parasitics, once without the
rounds (``ROUNDS=0``) and once with them.

- Global-route estimate: without the rounds -0.197 ns on the result FIFO. With
  them the read is not usable: nets that the rounds did not touch lost their
  wires (0.003 pF on nets of about 0.07 pF, the core clock's latency 2.11 ns
  instead of 2.79 ns), so the +0.170 ns that it gave is not taken.
- Placement estimate: both reads give +0.125 ns worst (a BIST register), since
  this model does not see the result FIFO paths' detours round the stacks. On the
  path to ``result_gen_fifo[0][2]`` the arrival falls from 9.727 ns to 9.054 ns,
  0.67 ns earlier with the buffers.

The 0.67 ns is an estimate on a wire model that reads this path 0.77 ns better
than the sign-off did; only an extracted read of a routed pass can confirm it.

Run 64: 1a29fac from an empty build folder
------------------------------------------

A fresh clone of 1a29fac with an empty build folder ran ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record`` from 12:42. Synthesis to the first route took
38 minutes; the route ended at 0 markers and one antenna net. The ECO round's
extraction read -0.704 ns (TNS -18.220 ns) and hold -0.018 ns, the same figures
as run 53 to the last digit, so the first route repeats exactly at 8 threads.

The first pass repaired as follows: 39 drivers sized for limits, 82 SRAM pin
buffers, 12 clock-slew buffers, 9 resizes, 25 useful-skew buffers, 20 hold
buffers and one endpoint delay cell. The shift round stopped on RSZ-3009, and the
chain-head step made ``hold14852`` and ``hold14853`` dlygate4sd1_1 (+0.172 and
+0.149 ns in shift, in its view). Its route along the kept global routes went
slowly beside run 66's (12,906, 2,091, 1,668, 121, then 91, 80 and down to 20
markers after about 15 rounds and 2 h 25 min). It was stopped at 15:47 to give
run 66 the cores, since neither run could reach the sign-off in this session.
Run 64 has no sign-off.

Run 66: 8192ac4 from run 64's route
-----------------------------------

A fresh clone of 8192ac4 took a copy of run 64's build folder up to the route
(every file but the ECO round's). Only ``flow/eco.tcl`` differs between the two
commits, so every stamp up to the route held and the make started at the ECO
round (13:20). The first pass repaired exactly as run 64's did, then added the
repeater on net2183 and the six setup buffers.

- Route along the kept global routes: 30 rounds in 134.5 min (run 53: 17
  rounds, 48.7 min), ending at 10 markers, 7 TopMetal1 spacing and 3 shorts.
  Until 15:47 it ran beside run 64, 16 threads on 15 cores.
- Every marker lies within x = 1,188 to 1,203 um and y = 1,763 to 1,859 um. That
  is over the compare template 2 macro, in the 27.8 um gap between the VDD
  TopMetal1 strap (x = 1,175.6 to 1,185.6 um) and the VSS strap (x = 1,213.4 to
  1,223.4 um), where a signal can cross the stack only on TopMetal1. The markers
  name net15162, net15166, net15177, net15184, net3764, net4164 and net13621.
- 4 antenna nets. The antenna round's route (another 30 rounds at most) went
  98, 38, 41, 22 and 18 markers, then stayed between 14 and 23, with late rounds
  of about 10 minutes on one busy thread. It was at 20 markers after its 27th
  round when it was stopped at 18:07 to land the session, before the marker
  reroutes, so no ``eco.odb`` was written and run 66 has no extracted figures.

What this pass leaves
---------------------

- No sign-off of 1a29fac or 8192ac4. Run 53 stays the last sign-off.
- The gain of the setup buffers is an estimate (probe 68, 0.67 ns on a placement
  wire model); no routed pass has read it.
- The ECO round's detailed route, which every pass now runs on the whole chip,
  did not finish in runs 64 and 66, though run 53's route of a similar repair
  converged in 17 rounds. Run 66's markers lay over the compare template 2
  macro, 9 of 10 on TopMetal1; run 64 wrote no marker report before it was
  stopped, so its markers were not located.
  The difference between the two repairs is in sizing and pin swaps (bd23ae2)
  and in seven buffers (8192ac4); which of them moves the crossing is not known.
  The gap between two TopMetal1 straps over a stack carries every vertical
  crossing there, and the strap spacing blockages come off before the detailed
  route (runs/15).
- Running two routes side by side at 8 threads each oversubscribed the machine
  by one thread for 2.5 hours; at least one late round of run 66 was seen using
  a single thread.

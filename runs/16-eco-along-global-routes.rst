The ECO round along the first route's global routes (run 53, trials 54 to 60)
=============================================================================

Trial 50 (runs/15) showed that the fitted global-route wire model gives a first
route 0.77 ns better than run 48's, and that the ECO round then gave most of it
back: its view read -0.109 ns after repair, and its result -1.085 ns extracted
(design review 60). This pass finds where that gain went, changes the round to
keep it, and builds the chip from an empty build folder with the change. The probe
scripts named here are in ``runs/probes/``.

Probe 55: sizing keeps a net's extracted wires
----------------------------------------------

``runs/probes/probe55_resize_parasitics.tcl`` loads trial 50's routed database
with the round's extraction (both corners), resizes two cells on the worst path
and reads each path net again: every net kept its extracted wire capacitance
(for example net2163, 0.1238 pF before and after its load ``_45348_`` went from
inv_2 to inv_4). The round's repair view after sizing and pin swaps (-0.109 ns in
trial 50) therefore rests on the extracted wires for every net that sizing
touched; the loss came later, in the round's route.

Trial 54: the round's detailed route along the kept global routes
----------------------------------------------------------------

The round routed the chip again from a new global route (a pin access, a global
route of every net with the strap blockages, then the detailed route). Trial 54
(``runs/probes/trial54_keep_global_routes.patch`` on 1d5fcbb's ``flow/eco.tcl``,
6 threads, on a copy of trial 50's ``route.odb``) keeps instead the global routes
that the repair's incremental global route left: every unchanged net keeps the
first route's, every new or changed net has the incremental route's. After the
repair every signal wire is taken out as before, the strap blockages come off,
pin access runs and the detailed router routes along those global routes.

- The repair is the same as trial 50's, to the line (the same database, code and
  thread count): 23 drivers sized for limits, 70 SRAM pin buffers, 13 clock-slew
  buffers, 7 resizes and 16 pin swaps (view -0.653 to -0.109 ns), 34 useful-skew
  buffers, 22 hold buffers (one taken out), 2 endpoint delay cells.
- Every net with two or more pins had a global route but 51 port nets, whose port
  pin lies on the pad cell's pin and needs no wire.
- The detailed route reached 0 markers in 14 rounds (12,927, 2,038, 1,459, 52,
  then 28 down to 0), 31.6 minutes; one antenna round (6 nets) ended at 0 markers
  and 0 antenna nets. The round took 50 minutes in all, against about two hours
  for trial 50's (its new global route left 83 antenna nets and two antenna
  rounds of 40 and 32 minutes).
- ``runs/probes/timing_read.tcl`` (func mode, kit extraction, the sign-off's
  spread) on its ``eco.odb``:

.. list-table:: Trial 50's round against trial 54's, the same repair on the same route
   :header-rows: 1

   * - Read
     - Trial 50 (new global route)
     - Trial 54 (kept global routes)
   * - setup, clk_core, slow
     - -1.085 ns (result FIFO)
     - -0.405 ns (result FIFO)
   * - setup TNS, every group
     - -87.39 ns
     - -60.59 ns
   * - hold, clk_core, fast
     - +0.005 ns
     - -0.097 ns (restorer template 1 write data)
   * - SRAM pins over 0.595 ns
     - 12 (up to 0.759 ns)
     - 3 (restorer template 3 A_ADDR[5] 0.966 ns, compare state A_BIST_DIN[38]
       0.688 ns, compare template 0 A_BIST_ADDR[1] 0.596 ns)

The TNS figures include the transmit and ``tdo`` groups, which this read (both
corners loaded) does not time as the sign-off does; the clk_core lines are the
ones to compare. The worst setup path now runs from a compare slice's template
register through the match logic: an xnor2_1 into 0.080 pF (0.90 ns), an and3_2
into 0.202 pF (0.70 ns) and a nand4_1 into 0.036 pF (0.69 ns). None of the three
has a stronger size in the library, and the round repairs setup by sizing and pin
swaps only (flow/eco.tcl, REPAIR), so it leaves them.

Probes 56 to 58: the hold misses behind a rerouted clock net
------------------------------------------------------------

``probe56_hold_clock.tcl`` (fast corner alone) reads the hold path to the restorer
template 1 macro's A_DIN[60] on trial 50's route, on trial 50's ECO database and on
trial 54's. The data side is the same in all three (1.756 to 1.757 ns). The macro's
clock arrives at 1.331 ns, 1.326 ns and 1.484 ns: in trial 54 the net
``clknet_8_68_0_clk_core_regs`` carries 0.324 pF instead of 0.261 pF, and the
stage from it through ``clkbuf_sram_7`` takes 0.302 ns instead of 0.151 ns.

``probe57_net_layers.tcl`` gives that net's routed length per layer.
In trial 50's first route it runs 1,360 um, 658 um of it on TopMetal1 straight
across the restorer stack (x = 1,184 to 1,192 um, y = 495 to 1,239 um). The round's
clock-slew step put a buffer beside one of its registers
(``u_rst_tmpl0.read_data[31]``), which made the net one the incremental global route
routes again, and that route took it round the stack on Metal2 to Metal4
(1,658 um, no TopMetal1). Trial 50's new global route had put it back on TopMetal1
(501 um). ``probe58_clock_topmetal1.tcl`` counts the clock-tree nets with
TopMetal1 wire: 8 nets and 2,804 um in trial 50's route, although the flow gives
clocks Metal2 to Metal5 only; 6 nets and 2,352 um after trial 54's round.

Trial 59: the clock range opened to TopMetal1 in the round
----------------------------------------------------------

757d42b (the kept global routes, as ``flow/eco.tcl`` on main) also lets the nets
that the round reroutes use TopMetal1 for clocks. Trial 59 ran it on another copy
of trial 50's route at 6 threads: the same repair, 0 markers after its route, one
antenna round, 0 antenna nets. ``clknet_8_68_0_clk_core_regs`` came out the same
(1,657 um on Metal2 to Metal5, no TopMetal1), so the range was not what held it
down, and the cause of that detour is not found. Own read: setup -0.384 ns
(result FIFO), hold -0.096 ns on the same write data pins. e7c1a1b corrects the
comment that had given the range as the fix; the setting stays as run 53 ran it.

Run 53: 1d5fcbb to the route, 757d42b from the ECO round, from an empty build folder
------------------------------------------------------------------------------------

A fresh clone of 1d5fcbb with an empty build folder ran ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record``. Once trial 54 had shown the kept global routes, the make
was stopped in its ECO round (repair done, route begun), the clone checked out
757d42b, which changes only ``flow/eco.tcl``, and the same make went on: the
stamps of every stage up to the route were unchanged in content, so it started at
the ECO round. Both commits build the same stages up to the route, so run 53 is one
build of 757d42b.

.. list-table:: Run 53 by stage
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis
     - 48,679 cells
   * - global route (fitted wire model)
     - repair: 305 buffers on 258 nets, 114 resized; timing repair 39 buffers,
       109 resized, 15 hold buffers; estimate setup -0.420 ns (TNS -12.48 ns),
       hold +0.036 ns; no overflow left to detailed routing
   * - first route
     - 0 markers in 13 rounds (19.7 min), TopMetal1 60,918 um; one antenna net
       (net1679, Metal2) left after the antenna round
   * - ECO round, extraction
     - setup -0.704 ns (TNS -18.22 ns), hold -0.018 ns
   * - ECO round, repair
     - 39 drivers sized for limits, 82 SRAM pin buffers, 12 clock-slew buffers,
       9 resizes and 13 pin swaps (view -0.129 ns), 32 useful-skew buffers,
       19 hold buffers, 1 endpoint delay cell
   * - ECO round, route along the kept global routes
     - 0 markers in 17 rounds (50.0 min, with trial 59 and two reads running
       beside it); one antenna round (3 nets, 3 diodes), then 0 markers and
       0 antenna nets; round taken
   * - own read of ``eco.odb`` (func, kit extraction, the sign-off's spread)
     - setup clk_core -0.453 ns (result FIFO), hold clk_core -0.002 ns (a
       parser scan input), no SRAM pin over its slew limit, no net over
       500 fF

Trial 60: a second pass of the round on the first pass's wires
--------------------------------------------------------------

The round repairs on the extraction of the route it starts from, so whatever its
own incremental global route does to a net (the clock net above, or the nets of
its new buffers, which it judges without wires, design review 65) is first seen by
the sign-off. Trial 60 ran the round a second time on trial 59's ``eco.odb``
(``runs/probes/trial60_second_pass.patch``: the same round without its clock-slew
and useful-skew steps, so that it changes no clock net; 6 threads).

- Its extraction of trial 59's result read setup -0.384 ns and hold -0.096 ns,
  the figures of the own read above.
- Repair: 6 drivers sized for limits, 21 SRAM pin buffers (two SRAM outputs),
  3 resizes and 15 pin swaps (view -0.384 to +0.011 ns), 19 hold buffers, 2
  endpoint delay cells; the shift round stopped on RSZ-3009 as in every round.
- Route: 0 markers (28.2 min), one antenna round, 0 antenna nets; 37 minutes
  in all.
- Own read of its ``eco.odb``: setup -0.399 ns (result FIFO), hold +0.038 ns
  (func, a BIST scan input), no SRAM pin over its slew limit, no net over
  500 fF.

The second pass closed the hold misses behind the rerouted clock net and the SRAM
pins, but not setup: its view read +0.011 ns and its route -0.399 ns.

Probe 61: pin swaps leave the view without wires
------------------------------------------------

``runs/probes/probe61_pin_swaps.tcl`` loads trial 60's starting database with its
extraction and runs the round's setup repair alone, reading the extracted wire
capacitance of every net on the failing paths before and after. With pin swaps
(the round's setting) the repair read -0.384 to -0.000 ns with 2 resizes and 15
swaps; with ``-skip_pin_swap`` it read -0.305 ns with 6 resizes. No net's wire
capacitance changed in either, but a swap connects a net to a pin that its
extracted network does not reach, and the timer then takes that pin as if it had
no wire. The 0.3 ns that the swaps seemed to gain is in the view only: trial 60's
route read -0.399 ns. Run 53's round, and every round before it, made the same
swaps (13 in run 53's), so part of each round's gap between view and result
comes from them.

Probe 63: the shift hold at the chain heads
-------------------------------------------

Every round's shift hold step stops on RSZ-3009: the resizer finds no place for
a buffer at a scan-in pad, whose loads sit behind the don't-touch delay cells in
front of each chain head (flow/cts.tcl). Run 53's sign-off then read shift hold
at -0.0098 ns on two endpoints behind ``sw_rxd[0]``; the chain report shows chain
0's head (``u_sw_port.u_tx.txd[5]``) and chain 1's (``scan_offset[0]``) driven by
buf_16 cells (``hold14853``, ``hold14852``) that repair at global route had sized
up in the don't-touch chain. ``runs/probes/probe63_chain_head.tcl`` loads run
53's ``eco.odb`` with its extraction, sets the shift round's constraints and
steps each don't-touch cell that drives a chain head's scan input short of the
0.05 ns margin through the delay cells while its loads keep 0.3 ns of setup and
1 ns of slew: both buf_16 cells became dlygate4sd1_1, and the two scan inputs went
from -0.0063 and +0.0064 ns to +0.149 and +0.172 ns in the round's view.

Run 53: the sign-off
--------------------

``signoff run`` (757d42b, 8 threads) ended ``SIGNOFF OPEN casarca (not signed off):
27 passed; open: slack, electrical``; DRC (every deck), LVS, routing, antennas,
clocks, IR, bench, gate-level simulation, equivalence, mutants and coverage
passed. The project's own checks passed (xcheck, the eight scan chains on the
final netlist, BIST on the netlist, check_targets, layout_targets), and ``make
handoff`` passed.

.. list-table:: Run 53 against run 40, the sign-off's figures
   :header-rows: 1

   * - Item
     - Run 40 (f358858)
     - Run 53 (757d42b)
   * - setup, slow, func/capture/bist/tap
     - -1.124 ns, 61 endpoints, TNS -22.39 ns
     - -0.453 ns, 40 endpoints, TNS -9.761 ns (result FIFO)
   * - hold, fast, func/capture/bist/tap
     - -0.019 ns, 5 endpoints
     - -0.0017 ns, 1 endpoint (parser template_bytes[34] scan input)
   * - hold, fast, shift
     - -0.019 ns
     - -0.0098 ns, 2 chain-head scan inputs behind sw_rxd[0]
   * - electrical
     - 5 SRAM pins over 0.595 ns, 2 nets over 500 fF
     - no SRAM pin over; 1 net over 500 fF (net2183 from fanout2183, a buf_16
       with 2,360 um of wire to 6 loads, 514.4 fF)
   * - tdo, slow / typical
     - -2.576 / -0.475 ns
     - -2.569 / -0.475 ns (the plan's listed miss)
   * - cell area, wire, power
     - 975,545 um2, 3.115 m, 139.1 mW
     - 977,499 um2, 3.125 m, 138.9 mW

Trials 62 and 63: the two-pass round
------------------------------------

bd23ae2 makes the round two make stages (``eco``, ``eco2``): the second pass
starts from the first pass's routed database and changes no clock net, setup is
repaired by sizing alone (no pin swaps), and the shift round's fallback steps the
chain-head delay cells (probe 63). Neither trial is a build of a commit.

- Trial 62: both passes of bd23ae2's round without the chain-head step, on trial
  50's route, 6 threads. Pass 1's view read -0.523 ns after sizing (10 resizes,
  no swaps, an honest view), its route 0 markers; pass 2 started at -0.382 ns and
  hold -0.006 ns, routed to 0 markers, 0 antenna nets. Own read after pass 2:
  setup -0.371 ns (result FIFO), hold +0.048 ns, no SRAM pin over its limit.
- Trial 63: bd23ae2's pass 2 alone on run 53's ``eco.odb``, 8 threads. The chain-
  head step made both buf_16 cells dlygate4sd1_1 (+0.145 and +0.174 ns in shift,
  in its view); route 0 markers, one antenna round, 0 antenna nets. Own read:
  setup -0.394 ns (run 53: -0.453 ns), hold +0.050 ns (func), but three restorer
  template 3 BIST write data pins (A_BIST_DIN[18] to [20]) at 0.678 ns over the
  macro's 0.595 ns, which run 53 did not have; not looked into.

What this pass leaves
---------------------

- Setup stays open at -0.45 ns (run 53): the match path's weak gates on long
  nets (xnor2_1, and3_2, nand4_1) have no stronger size, and the round adds no
  buffers for setup. A second pass gains 0.06 ns at most (trials 62 and 63).
- Hold and electrical may close with the second pass and the chain-head step, on
  the own reads of trials 62 and 63 only; trial 63 shows three new SRAM pin
  slews. No sign-off has read bd23ae2.
- The detour of a split clock net in the incremental global route (design review
  66) has no cause found; the second pass repairs hold behind it.
- Probes 55 and 61 repeat the same few lines of session set-up, as records of
  what was run.

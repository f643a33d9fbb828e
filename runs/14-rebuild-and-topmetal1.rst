Rebuild on a new machine, the ECO round's route, and TopMetal1 (run 40, trials 41 to 46)
=========================================================================================

The build folder was empty at the start of this pass (the machine had been
replaced). Commit f358858 puts the ECO round back to release 1.1's (f4ff4eb),
since trials 38 and 39 of the later round read worse than run 32 (runs/13). Run
40 is that commit built from nothing; trials 41 to 45 ran beside it on copies of
its routed database (``route.odb``), and trial 46 made a first route of its own;
each is named with what it decided.

Run 40: f358858 from an empty build folder
------------------------------------------

``make route NUM_CORES=8`` in the checkout (18:06 to 18:55: detailed route 19.5
minutes, 0 markers; 96 antenna nets on the global routes, 25 after their diodes,
7 after the detailed route, then one antenna round of 12.4 minutes to 0), then
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` and ``make handoff
NUM_CORES=8`` in a fresh clone of f358858 whose build folder was a copy of that
one (every stage stamp is a hash of its files' contents, which are the same, so
the clone went on from the ECO round). The ECO round repeated run 32 step for
step (hold at A_DIN[55] -0.144 ns with a dlygate4sd2_1 and 0.290 ns of setup in
its view, 5 endpoint cells; route 17.2 minutes, antenna rounds 84 to 8 to 0 nets
in 38.3 and 6.4 minutes; ``eco route: 0 violations (first route 0), 0 antenna
nets, every net routed``), and the sign-off read run 32's figures to the last
digit:

.. list-table:: Run 40, ``signoff run`` on f358858
   :header-rows: 1

   * - Check
     - Result
   * - setup, slow
     - func -1.1238 ns on 61 of 16,302 endpoints, TNS -22.39 ns
       (``u_cmp_tmpl3.read_data[1]`` to the compare state macro's A_DIN[55]);
       capture -0.725 ns on 54 endpoints (the same register to the result FIFO)
   * - hold, fast
     - -0.0185 ns on 5 endpoints in func, shift, capture and bist (scan inputs of
       ``u_rst_tmpl1.read_data[33]`` and of four BIST registers), 0.063 ns in all
   * - ``tdo``
     - -2.576 ns slow, -0.475 ns typical
   * - electrical
     - 5 compare state macro pins over 0.595 ns (A_DIN[55] 0.7148 ns, A_DIN[60]
       0.6682 ns, A_DIN[54], A_BIST_ADDR[1], A_BIST_WEN); ``fanout85`` 525.3 fF and
       ``fanout2003`` 512.8 fF over 500 fF
   * - DRC
     - pass, every deck (6,098 s)
   * - every other check
     - pass: lock, design, size, structure, placement, equiv, crossings, bench
       (18 of 18), antenna, routing, coverage, power, grid, parasitics, corners,
       exceptions, clocks, sdc, rtl, mutants, gatesim, lvs, ir, goals

``SIGNOFF OPEN casarca (not signed off): 27 passed; open: slack, electrical``:
every miss lies under its pending row. The run shows that the flow rebuilds its
result exactly from committed files on another machine of this kind.
The project's own checks in the same ``make signoff`` read run 32's figures as
well: XCHECK PASS; SCAN PASS, 8 chains, 1,854 shifts; BIST on the final netlist
passed (map 0x000 with good macros, 0x008 with ``u_cmp_tmpl2`` faulted, 0x200
with ``u_rst_state`` faulted, 2,872 core cycles); ``scripts/check_targets.tcl``:
every target passes; ``scripts/layout_targets.tcl``: every target passes
(clk_core insertion 2.362 ns and skew 0.456 ns, hold buffers 2.18% of cell area,
scan wire 4.63%, static drop at 1.25 times the BIST power 1.28% on VDD and 1.10%
on VSS, in shift 0.29% and 0.31%, estimates). ``make signoff`` exited 0 (the
sign-off ended OPEN, not FAIL), and ``make handoff`` ended ``HANDOFF PASS``. The
routed picture (``make snapshot``) is byte for byte run 32's, runs/casarca_route.png.
``--record`` left runs/signoff.csv unchanged.

Trial 41: a fix round that keeps the routed wires
-------------------------------------------------

The ECO round routes the whole chip again, and its new global route moves nets it
did not repair (design review 60). Trial 41 (6 threads, on run 40's
``route.odb``) tried the other way: repair on the extraction, legalize only the
new and resized cells (every other cell locked), take the wires off the nets
whose pins or cells changed, and route those alone. Its repair, in its own view:
setup -1.569 ns to -0.573 ns (83 drivers sized for limits, 35 SRAM pin buffers, a
repeater on ``fanout85``, sizing and pin swaps), 23 hold cells, 224 new or resized
cells, 13 of them moved over 20 um by the legalizer (up to 294 um), 556 nets
touched.

The router then stopped on DRT-1010 (a non-orthogonal wire) on the jogs that the
first route had written at off-grid macro and pad pins, after naming 37 nets.
Taking the wires off the nets it named and starting again named 22, 24, 11, 19, 13
and 41 new nets in six attempts of about two minutes each, all at macro and pad
pins. With the wires taken off every net at a macro, pad or port pin (2,711 nets)
as well, the router ran, but read 390,853 markers after its first round and
384,805 after its second (mostly Metal2 shorts): it routes every net again and
counts the wires it did not take off against the new ones. The trial was stopped.
A fix round on the routed wires is not possible with this router, and the ECO
round keeps its full second route.

Trial 42: the later ECO round, read path by path
------------------------------------------------

Trial 42 ran the ECO round of 699b118 (the round of trial 39) on run 40's
``route.odb`` at 6 threads and read it with the round's own extraction and spread
in func mode: setup -1.652 ns at the result FIFO (trial 39, 8 threads, read the
same figure), A_DIN[55] -1.043 ns, hold -0.129 ns on the restorer template 1
macro's write data. Path by path against run 40:

- The worst path to ``result_gen_fifo[0][1]`` has the same cells in both. The
  match bit ``template_match[3]`` (driven by a nor2_2) carries 0.212 pF instead of
  0.112 pF, and the next net (``net1087``, from the buf_8 ``wire1087``) 0.236 pF
  instead of 0.093 pF: 0.43 and 0.26 ns, and 0.935 ns in all at the endpoint.
- Routed, ``template_match[3]`` is 483 um in run 40 (288 um of it on TopMetal1
  across the compare stack) and 1,070 um in trial 42, with no TopMetal1; the
  compare template 1 macro's A_BIST_ADDR[3] net (``net13153``) and the restorer
  template 3 macro's A_ADDR[0] net (``net13514``) lost their TopMetal1 crossings
  in the same way (0.278 and 0.262 pF against 0.118 and 0.099 pF), which puts
  those pins at 1.178 and 1.138 ns of slew.
- The restorer template 1 macro's clock arrives 0.20 ns later (1.512 against
  1.315 ns at the fast corner) with the same data arrival, which makes its write
  data hold misses.
- At A_DIN[55] the endpoint cell beside the pin (7be66d2) drives its pin in
  0.403 ns at a 0.074 ns edge, where run 40's cell, 300 um away, takes 0.840 ns at
  0.587 ns. That change works where it acts; the detours outweigh it.

The detailed router's TopMetal1 wire was 48,644 um in the first route, 31,055 um
in run 40's ECO route and 13,716 um in trial 42's, each set in the router's first
round and nearly unchanged by its later rounds, so it follows the global routes.
A probe of the ECO round's global route on this database (wires taken off, the
round's layers and adjustments, 2 threads) gave TopMetal1 4,569 gcell crossings
(the first route: 4,790), and its guides carried each of the nets above across
the stack on TopMetal1, before and after the diodes on the global routes (78
antenna nets, 101 jumpers on 72 nets, 10 left). Why the ECO rounds' own global
routes put less on the layer than this probe, and trial 42's much less, was not
found. The layer is short in any case: the kit's TopMetal1 tracks are 2.28 um
apart, under the layer's 1.64 um width plus 1.64 um spacing, and the flow's 0.5
adjustment leaves the global router half of them.

Trial 43: critical nets first in the ECO round's global route
-------------------------------------------------------------

Trial 43 ran run 40's ECO round (f358858) with ``-critical_nets_percentage 10``
on the round's global route, 6 threads (trial 34, runs/12, had stopped after the
first detailed round of the same option). Its detailed router laid 31,066 um on
TopMetal1 against run 40's 31,055 um, its route and antenna rounds ended at 0
markers and 0 antenna nets (route 25.9 minutes, antenna rounds 37.1 and 5.2
minutes), and read with the round's extraction it gave run 40's figures: setup
-1.124 ns at A_DIN[55], -0.725 ns at the result FIFO, hold -0.019 ns at the same
scan input, A_DIN[55] at 0.715 ns and the same two nets at 525 and 513 fF. The
option changes nothing here.

Trial 44: the later ECO round with critical nets first
------------------------------------------------------

Trial 44 ran trial 42's round (699b118) with the same option. Its detailed
router's first round laid 13,716 um on TopMetal1, trial 42's figure to the um,
so it was stopped there.

Trial 45: TopMetal1 tracks at width plus spacing
------------------------------------------------

A global-route probe on run 40's ``route.odb`` with its wires taken off, TopMetal1
tracks laid at 3.28 um (offset 1.64 um) and no capacity adjustment on the layer
(the pitch itself keeps the spacing), against the flow's 2.28 um tracks at an
adjustment of 0.5:

.. list-table:: Global route of the first route's netlist, two TopMetal1 grids
   :header-rows: 1

   * - TopMetal1
     - Capacity (gcell edges)
     - Used
     - Overflow
     - Setup at global route (slow, estimate)
   * - 2.28 um tracks, adjustment 0.5 (the flow)
     - 86,138
     - 4,569
     - 0
     - -0.479 ns, TNS -1.519 ns
   * - 3.28 um tracks, no adjustment
     - 144,540
     - 11,190
     - 0
     - -0.059 ns, TNS -0.117 ns

Trial 30 (runs/12) had laid 3.28 um tracks but kept the 0.5 adjustment, which
halved the layer a second time (754 crossings, -0.296 ns). Trial 45 then routed
that global route in detail in the same session (3 threads, 30 rounds allowed):
12,527, 1,977, 1,359, 26, 11, 11, 4, 4 and 0 markers after its nine rounds, with 79,857 um of TopMetal1 (the first
route: 48,644 um) and 3,058,197 um of wire in all (3,104,056 um). No antenna
check was run on it. Read with the ECO round's extraction and spread (func, the
same script as above), against run 40's first route read the same way:

.. list-table:: Same netlist, two TopMetal1 grids, routed and extracted
   :header-rows: 1

   * - Route
     - Setup, slow (clk_core)
     - Hold, fast (clk_core)
     - Slew and capacitance violators
   * - run 40's first route (2.28 um, adjustment 0.5)
     - -1.569 ns (``emit_data[4]``)
     - -0.020 ns (A_DIN[60])
     - 70
   * - trial 45 (3.28 um, no adjustment)
     - -1.353 ns (``sum_add_byte[7]``)
     - -0.023 ns (scan inputs)
     - 65

Commit 3596d32 put the 3.28 um tracks into the floorplan and opened the whole
layer in the first route and the ECO round; trial 46 ran that first route.

Trial 46: the whole first route with 3.28 um TopMetal1 tracks
--------------------------------------------------------------

``make route NUM_CORES=8`` of 3596d32 in a build folder of its own (22:51 on). Its
global route used TopMetal1 on 9,596 gcell edges of 144,540 (the flow's 2.28 um
tracks: 4,790 of 86,138), without overflow, and read -0.045 ns of setup after the
repair at global route (-0.004 ns with 2.28 um tracks, both estimates); the diodes
on the global routes left 44 antenna nets instead of 25. Its detailed route laid
about 78,000 um on TopMetal1, but did not converge as the first route does: 13,371,
2,033, 1,470, 186, 158, 137, 135 and 133 markers after eight rounds (about 55
minutes), where the flow's route had reached 0 after 9 rounds. The markers left
after round six were TopMetal1 shorts (70) and spacing (20), Metal4 shorts (23)
and spacing (8), Metal5 shorts (8) and spacing (5), and one on Metal2. Trial 45,
with the same tracks on the first route's netlist and its own global route of
that netlist, had ended at 0. The trial was left routing at 23:45, at 133
markers after eight rounds, and ended with the session; it has no routed
database and no timing figure.

So the wider tracks gain about 0.2 ns where they route clean, but the flow's own
first route with them leaves TopMetal1 shorts that its rounds clear only slowly;
their place against the 10 um straps and the pad pins was not read. Commit
7ed2b4d takes 3596d32 back out, so that main rebuilds run 40's result, until
those markers are cleared at their cause.

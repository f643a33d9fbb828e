Release 1.1
===========

Run 32 is the release run: ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``
and then ``make handoff NUM_CORES=8`` on a fresh clone of f4ff4eb with ``build/``
an empty cache folder. Trials 29 to 31 and 33 to 37 ran beside it on copies of run
27's and run 32's databases; each is named with what it decided.

What changed since release 1.0
------------------------------

- d168383, 21ea8c5: the ECO round reroutes the signal nets that router markers
  name, up to three times (runs/11); in run 32 it had nothing to do.
- f4ff4eb: detailed routing runs up to 30 rounds instead of 10, in the route
  stage and in the ECO round. Run 27's route stage had reached 0 markers in its
  first detailed route, and its antenna reroute then went from 96 to 7 to 1
  markers over its last two rounds (a few seconds each) and stopped at the limit
  on a TopMetal1 short; its ECO route stopped the same way with two markers. The
  router ends by itself once no marker is left.

The TopMetal1 short: cause and trials 29 and 30
-----------------------------------------------

Run 27's two shorts were each two nets laid on one TopMetal1 track, 259 um long in
the ECO route, where the nets cross the restorer's two south template macros
between a VDD and a VSS strap 27.8 um apart. Two causes were weighed:

- The kit's TopMetal1 track pitch is 2.28 um (its LEF), while the layer's minimum
  width and spacing are both 1.64 um, so wires on neighbouring tracks break the
  spacing rule and only about 0.7 of the tracks can carry wires side by side.
- The router was stopped at 10 rounds while still converging.

Trial 30 laid the TopMetal1 tracks at 3.28 um (width plus spacing) at global route,
on a copy of run 27's database from the clock tree on (8 threads). Global routing
then put 754 gcell crossings on TopMetal1 instead of 4,790, the total wire length
rose from 4,224,031 to 4,296,924 um (1.7%), and setup at global route read
-0.296 ns (TNS -1.426 ns) instead of -0.004 ns: nets that crossed the stacks on
TopMetal1 went round the stack ends. Trial 30 was stopped after global routing,
and the 2.28 um tracks stay.

Trial 29 ran the route stage with 30 rounds on run 27's ``grt.odb`` at 4 threads;
it was stopped after two rounds once the release run was routing the same
question at 8 threads, and gave no figure. Run 32's routes are the result (below):
every detailed route in it ended at 0 markers: 9 and 13 rounds in the route
stage (its first route and the antenna reroute), 8, 18 and 6 in the ECO round
(its route and two antenna reroutes).

The ECO round's own view against the routed result: trial 31
-------------------------------------------------------------

Run 27's rejected ECO database, extracted with the kit's rules at 1.12 times the
capacitance (slow) and 0.88 (fast) and timed in func mode with the flow's
constraints, read setup -1.124 ns (TNS -22.385 ns) and hold -0.019 ns, against
-0.573 ns of setup that the round's repair had reported in its own view. The
worst endpoints were the compare state macro's write data pins A_DIN[55],
A_DIN[60] and A_DIN[54] (-1.124, -0.694 and -0.653 ns), then the lookup's
result FIFO registers (about -0.7 ns). Run 32's ECO database, timed by the same
script, read the same figures (-1.124 ns, TNS -22.386 against -22.385 ns, hold
-0.019 ns), so the two second routes came out alike in timing, and run 27's
rejection came from the round limit.

Trial 31 repeated the ECO repair steps on run 27's routed database (4 threads) and
printed the three pins' slack after each step (ns, slow setup and fast hold, in
the round's view on the first route's extraction):

.. list-table:: Trial 31, compare state macro write data in the ECO round's view
   :header-rows: 1

   * - After
     - A_DIN[55] setup / hold
     - A_DIN[54] setup / hold
     - A_DIN[60] setup / hold
   * - extraction
     - -0.695 / 0.066
     - 0.141 / -0.014
     - 1.056 / -0.020
   * - sizing and pin swaps
     - 0.508 / -0.143
     - 0.793 / -0.014
     - 1.443 / -0.045
   * - guarded hold repair
     - 0.290 / -0.144
     - 0.511 / 0.001
     - 0.552 / 0.005
   * - shift-mode hold round
     - 0.291 / 0.126
     - 0.511 / 0.228
     - 0.552 / 0.311
   * - routed again (run 32, extracted)
     - -1.124 / 0.498
     - -0.653 / 0.573
     - -0.694 / 0.644

Setup sizing gained 1.2 ns at A_DIN[55] in the round's view and took 0.2 ns of its
hold, and the guarded hold repair then put a dlygate4sd2_1 (0.82 ns at the slow
corner once routed) in front of each of the three pins. In the round's view the
worst hold path to A_DIN[55] ran from the sweep register through the resizer's
hold14597 and the new cell, -0.144 ns. A fresh session that read trial 31's saved
database (after the whole repair) with the same extraction read +0.140 ns at
A_DIN[55] with the cell, on a path from an aging-limit register, and +0.057,
+0.155 and +0.270 ns at A_DIN[55], A_DIN[54] and A_DIN[60] with the three cells
taken out: none of the three was needed in the final netlist. A second probe
that forced a full timing update after each step read the same figures as the
incremental ones, so the round's timing was not stale; the difference came from
the shift-mode hold round that follows the guarded repair, frees test mode, sees
the same pins (-0.144 ns on 5 endpoints at its start) and stops at a scan-in pad
on RSZ-3009 after one delay cell (trial 36, below).

After the second route those pins have 0.5 to 0.64 ns of hold to spare and miss
setup by 0.65 to 1.12 ns, and the worst path to A_DIN[55] starts at another
register (the compare template 3 read register, through a match-bit net of about
360 um driven by an xnor2_1). So besides the three cells, the second route is
made from a new global route, and the long nets the repair did not touch come out
other than on the extraction it repaired on.

Trial 33 routed trial 31's repaired netlist on the first route's global routes
(the incremental global route of the changed nets only, no new global route), at 7
threads: 742 markers after 10 rounds, 342 TopMetal1 spacing and 189 TopMetal1
shorts, 157 Metal4 shorts, falling by about 10 a round; stopped. The same approach
had left 286 markers after ten rounds before (flow/eco.tcl, Route).

Trial 34 gave the ECO round's global route ``-critical_nets_percentage 10`` on
trial 31's netlist (6 threads): its first detailed round left 13,368 markers, the
same count as run 32's ECO route without the option, so the option changed
nothing visible; stopped.

Trial 35 repeated the whole ECO round on run 32's routed database with a setup
margin of 0.3 ns instead of 0.05 ns for the sizing step (6 threads).

Its sizing step resized 120 cells with 52 pin swaps (85 and 41 at 0.05 ns) and
ended at -0.571 ns in its own view, and hold repair added 40 delay cells (33).
Its second route left 3 TopMetal1 spacing markers (two against a VDD strap edge)
after its antenna rounds and three marker reroutes, so by the round's rule it was
not taken. Its rejected database, timed as above, read -2.138 ns (TNS -45.57 ns)
and hold -0.010 ns: the wider margin bought nothing that survived the new route.

Trials 36 and 37: the endpoint cells
------------------------------------

Trial 36 repeated trial 31's repair on run 27's routed database (4 threads),
listed the hold cells that the shift-mode hold round added, and then took out
each endpoint cell of the guarded repair and read its endpoint without it. The
shift-mode round added one delay cell (``hold15252``) before it stopped on
RSZ-3009, and that cell alone moved the three write data pins' hold from -0.144,
0.001 and 0.005 ns to 0.126, 0.228 and 0.311 ns with the endpoint cells in place.
Without their endpoint cells the pins read:

.. list-table:: Trial 36, endpoint cells taken out after the shift-mode round
   :header-rows: 1

   * - Endpoint
     - Cell
     - Hold with / without (ns)
     - Setup with / without (ns)
   * - state SRAM A_DIN[55]
     - dlygate4sd2_1
     - 0.126 / 0.035
     - 0.291 / 0.568
   * - state SRAM A_DIN[54]
     - dlygate4sd2_1
     - 0.228 / 0.126
     - 0.511 / 0.816
   * - state SRAM A_DIN[60]
     - dlygate4sd2_1
     - 0.311 / 0.196
     - 0.552 / 0.842
   * - state SRAM A_DIN[16]
     - dlygate4sd2_1
     - 0.153 / 0.041
     - 1.535 / 1.819
   * - parser ``lk_req_signature[26]`` SCD
     - buf_1
     - 0.115 / 0.079
     - 6.514 / 6.611

In run 32's final database the three delay cells on A_DIN[54], A_DIN[55] and
A_DIN[60] sit at x = 1,174 to 1,212 um just below the macro, near its middle, where
``buffer_beside_loads`` had put them (the centre of the macro, legalized), while
the pins lie on the macro's south edge at x = 1,468, 1,479 and 1,535 um (the
kit's LEF): each cell drove 280 to 320 um of wire back to its pin (0.067 pF,
a 0.715 ns edge at A_DIN[55]).

Two changes to flow/eco.tcl follow, both after the release commit: a buffer for a
macro pin goes 5 um beyond the pin on the side the pin faces, as the SRAM pin
buffers already did; and once the shift-mode hold round is done, each endpoint
cell is taken out and put back (beside its pin) only where its endpoint then falls
short of the target that the guarded repair gave it (0.05 ns, or 0.1 ns behind the
round's clock buffers).

Trial 37 ran the whole ECO round with both changes on a copy of run 32's routed
database (7 threads). Its repair matched run 32's up to the shift-mode round; the
check then took out the cells of A_DIN[54] and A_DIN[60] (hold 0.126 and 0.196 ns
without them) and kept those of A_DIN[55] (0.035 ns without, under 0.05 ns),
A_DIN[16] (0.041 ns) and the parser scan input (0.079 ns, under its 0.1 ns).

Its second route took 25.2 minutes and ended at 0 markers after 12 rounds, with
94 antenna nets. The reroute of its first antenna round went from 1,775 markers
to 428 and then down to 114 after 16 rounds (06:59, about 45 minutes into the
round), then rose to 331 and stood at 222 after 19 rounds (run 32's own first
antenna reroute had reached 0 after 18 rounds in 34.9 minutes). The trial was
stopped at 07:16, at the end of the session, with no
routed database and no timing figure, so the two changes are in flow/eco.tcl but
have not been judged on a routed result.

Sign-off rows after the run
---------------------------

With the routing, LVS, clocks and recovery rows removed from signoff/pending,
``signoff run --only routing,lvs,clocks,slack -j 4`` on run 32's build folder
(its own ``--out``) read routing PASS, clocks PASS (70 of 70), lvs PASS (26 of
26) and slack OPEN (86 of 105 items passed, every miss under the setup, hold and
``tdo`` rows), ``SIGNOFF PARTIAL``, as it should for a run of four checks.

Run 32, the release run
-----------------------

The run started at 01:59 and had its routed database at 02:55 (detailed route
21.9 minutes, 0 markers after 9 rounds; 25 antenna nets, then one antenna round
of 13.3 minutes whose reroute reached 0 markers after 13 rounds, and 0 antenna
nets). Its ECO round (02:55 to 04:07) repeated run 27's
repair step for step (88 drivers sized, 57 SRAM pin buffers, 13 clock-slew
buffers, -0.573 ns after sizing in its own view, 33 hold cells with one taken out,
5 endpoint cells), routed the chip again in 22.2 minutes to 0 markers, and its two
antenna rounds took 84 antenna nets to 8 and then 0 (34.9 and 7.2 minutes; the
first reroute reached 0 markers only after 18 rounds)::

   eco route: 0 violations (first route 0), 0 antenna nets, every net routed

so the round was taken. The GDS was written at 04:17 and ``make signoff`` ended at
06:17 (DRC, the longest check, 6,299 s).

.. list-table:: Run 32, ``signoff run`` on f4ff4eb (ECO round taken)
   :header-rows: 1

   * - Check
     - Result
   * - setup, slow
     - func -1.124 ns on 61 of 16,302 endpoints, TNS -22.39 ns (the compare
       template 3 read register through a match bit to the compare state
       macro's A_DIN[55]); capture -0.725 ns on 54 endpoints (the same
       register to the lookup's result FIFO)
   * - recovery, slow
     - met; the pending row failed for that ("nothing fails under the
       pending row ... remove the row")
   * - hold, fast
     - -0.019 ns on 5 endpoints in func, shift, capture and bist: scan
       inputs (SCD) of ``u_rst_tmpl1.read_data[33]`` and of the BIST
       read-stage and wait-count registers
   * - ``tdo``
     - -2.576 ns slow, -0.475 ns typical
   * - electrical
     - 5 pins over slew at the slow corner, all on the compare state macro:
       A_DIN[55] 0.715 ns, A_DIN[60] 0.668 ns, A_DIN[54] 0.642 ns (the three
       behind the round's endpoint delay cells), A_BIST_ADDR[1] 0.631 ns and
       A_BIST_WEN 0.629 ns, against 0.595 ns; 2 nets over 500 fF
       (``fanout85`` 525.3 fF, ``fanout2003`` 512.8 fF)
   * - clocks
     - no register clock pin over 150 ps; the pending row failed for that
   * - routing, LVS
     - 0 router markers, LVS match; each pending row failed for that
   * - DRC
     - pass, every deck (6,299 s)
   * - antenna, grid, IR, parasitics, corners, power, macros
     - pass; IR at the workload 0.40% on VDD and 0.36% on VSS (139.1 mW)
   * - bench, gatesim, equiv, rtl, crossings, mutants, coverage, goals
     - pass; mutants 29 of 30 and 19 of 20 (the two listed survivors),
       coverage 99.27% of lines and 98.87% of branches

Run 32's sign-off ended::

   SIGNOFF FAIL casarca (not signed off): 24 passed; failed: routing, lvs, slack,
   clocks; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Routing, LVS and clocks failed on their pending rows alone, and slack on the
recovery row besides its real misses: the release commit still listed run 27's
routing, LVS, clock-pin and recovery misses, which this run closed. Those four rows
are removed after the run; setup, hold, ``tdo`` and electrical stay, with run 32's
figures.

``--record`` wrote runs/signoff.csv from this run. The project's own checks on the
final database, from the same ``make signoff``: XCHECK PASS; SCAN PASS, 8 chains,
1,854 shifts; BIST on the final netlist passed (map 0x000 with good macros, 0x008
with ``u_cmp_tmpl2`` faulted, 0x200 with ``u_rst_state`` faulted, 2,872 core
cycles); ``scripts/check_targets.tcl`` passed every target (core utilization
52.09%); ``scripts/layout_targets.tcl`` passed every target: clk_core insertion
2.362 ns and skew 0.456 ns (the useful-skew buffers move the latest sinks), hold
buffers 2.18% of cell area (1,295 cells), scan wire 4.63%, static drop at 1.25
times the BIST power 1.28% on VDD and 1.10% on VSS, in shift 0.29% and 0.31%
(estimates). ``make signoff`` exited with status 2, for the sign-off's FAIL.
``make handoff`` then wrote every view and read each back (``HANDOFF PASS``,
status 0, 06:22), and ``make integration-tables TABLE_RUN=32
TABLE_COMMIT=f4ff4eb`` filled the tables of doc/integration.rst from the run.
``.ci/run`` passed on a fresh clone of f4ff4eb with an empty HOME in 13 minutes,
beside the release run's sign-off.

Verdict
-------

Release 1.1 is commit f4ff4eb and is **not signed off**. Against release 1.0 it
closes routing, LVS, register clock-pin slew and recovery, keeps DRC on every
deck and every other passing check, and takes setup from -1.569 ns on 158
endpoints to -1.124 ns on 61 and the slew misses from 23 pins (3.433 ns) to 5
(0.715 ns). Open: setup, hold (-0.019 ns), ``tdo`` (listed miss), and slew and
capacitance.

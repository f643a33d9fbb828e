Release 1.0
===========

Run 27 is the release run: ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``
and then ``make handoff NUM_CORES=8`` on a fresh clone of 8dcc820 with ``build/``
an empty cache folder. Trials 25 and 26 decided the changes of its ECO round on
run 21's routed database, which a fresh clone of 8dcc820 rebuilds unchanged, since
no script or input before the ECO stage changed after run 21.

What changed since run 23
-------------------------

Only flow/eco.tcl, each change for a finding of run 23 (runs/10):

- Drivers are sized against 450 fF instead of the 500 fF limit, since run 23's
  second route took four nets over the limit by up to 15%.
- Each SRAM input pin whose slow-corner edge is still over 0.45 ns after sizing
  gets a buf_4 of its own beside the pin, on the side that the pin faces (run
  23: 17 SRAM pins over the macro's 0.595 ns, up to 1.308 ns on the south
  stack's BIST read enable, whose 670 um net no driver size can hold).
- The useful-skew buffers are buf_2 instead of buf_1 (run 23: 8 register clock
  pins up to 161.7 ps at typical behind the buf_1 cells).
- Hold repair is guarded. A delay cell that the resizer puts in front of logic
  (not directly in front of register or macro pins) where the setup slack
  through it is under 0.3 ns is taken out again, and each hold miss left gets a
  delay cell directly in front of its endpoint: the smallest of buf_1,
  dlygate4sd1_1, dlygate4sd2_1 and dlygate4sd3_1 that meets hold while the
  endpoint keeps 0.3 ns of setup, or 0.1 ns where hold is still short of zero.
  Data and scan inputs of registers behind the round's own clock buffers are
  held to 0.1 ns of hold instead of 0.05 ns (run 23: the sweep register's
  0.91 ns hold cell on the compare SRAM enable path, -1.006 ns; -0.013 ns of
  hold behind the new clock buffers).

Trials 25 and 26
----------------

Both repeat the ECO stage on a copy of run 21's routed database. Trial 25 ran at
8 threads; it stopped after its second detailed route with a Tcl error, because
flow/eco.tcl was edited while it ran and the session reads its script as it goes,
so it gave no figures after the route. Trial 26 ran the repair steps alone at 4
threads with the committed script and wrote the repaired database without routing.

.. list-table:: ECO repair steps, trial 26 (the same in trial 25 up to hold)
   :header-rows: 1

   * - Step
     - Figure
   * - extracted at 1.12 times the capacitance (slow) and 0.88 (fast)
     - setup -1.569 ns, TNS -91.8 ns; hold -0.020 ns
   * - drive strength, aiming at 450 fF
     - 88 drivers sized up in three rounds
   * - SRAM pins over 0.45 ns
     - 57 buffers: 26 at the compare state macro (write data and BIST inputs),
       8 at two compare template macros, 23 at the five restorer macros
   * - clock-pin slew
     - 13 nets, 13 buffers
   * - setup by sizing and pin swaps
     - 85 resized, 41 pin swaps: -0.573 ns on 40 endpoints
   * - useful skew, buf_2
     - 67 registers on 30 leaf buffers
   * - hold repair
     - 33 delay cells; one, a dlygate4sd3_1 in front of logic with -0.206 ns
       of setup through it, taken out
   * - delay cells beside endpoints
     - 5; the compare state macro's A_DIN[55] keeps -0.144 ns of hold with
       dlygate4sd2_1 and 0.290 ns of setup: its setup and hold windows
       overlap by 0.15 ns, which no delay cell closes
   * - second route (trial 25, 8 threads)
     - 20.4 minutes, then 84 antenna nets before the antenna rounds

The hold miss at A_DIN[55] is new in kind: the cell that run 23's repair used for
it sat on the sweep register's fan-out and cost the compare SRAM enable path its
setup. The guarded round gives up the SRAM pin's hold rather than that path's
setup.

Run 27, the release run
-----------------------

The stages up to routing took 53 minutes (started 20:58, routed database at
21:51), with the same counts as run 21: 23.3 minutes of detailed routing, 25
antenna nets after it, one antenna round, and one router marker left, a short on
TopMetal1 between net1087 and net3347.

The ECO round repeated trial 26's repair step for step (the figures in the table
above), then routed the chip again (22.4 minutes, 84 antenna nets), and its two
antenna rounds took the antenna nets to 8 and then 0. Its router ended each of the
last six rounds on one short on TopMetal1, net5844 against net13614, laid on the
same track for 259 um (two markers)::

   eco route: 2 violations (first route 1), 0 antenna nets, every net routed
   eco: round not taken, the routed database goes on unchanged

By the round's own rule (never more markers than the first route), the release's
GDS was therefore made from the first route: without any of the ECO round's
repairs, and with the first route's short. The sign-off figures of run 27 are
those of that database.

.. list-table:: Run 27, ``signoff run`` on 8dcc820 (the first route, no ECO)
   :header-rows: 1

   * - Check
     - Result
   * - setup, slow
     - func -1.569 ns on 158 of 16,302 endpoints, TNS -75.73 ns (the
       restorer's stored total to its emit data); capture the same path
   * - recovery, slow
     - -1.089 ns on 53 endpoints (the core reset's buf_1 fan-out chain to
       ``core_ready``)
   * - hold, fast
     - func and bist -0.020 ns on 2 endpoints (the sweep register to the
       compare state macro's A_DIN[60]); shift -0.004 ns on one chain-head
       scan input (``sw_rxd[0]`` to a transmit register's SCD)
   * - ``tdo``
     - -2.576 ns slow, -0.475 ns typical
   * - electrical
     - 23 pins over slew at the slow corner, worst the south stack's
       A_BIST_EN at 3.433 ns; 1 to 2 nets over capacitance (503 fF against
       500; 406 fF against 300 in shift)
   * - clock-pin slew, typical
     - 17 pins over 150 ps, up to 342.7 ps
   * - routing, LVS
     - one short on TopMetal1, net1087 to net3347
   * - antenna, grid, IR, parasitics, corners, power, macros
     - pass; IR at the workload 0.399% on VDD and 0.352% on VSS (138.9 mW)
   * - DRC
     - pass, every deck (7,056 s)
   * - bench, gatesim, equiv, rtl, crossings, mutants, coverage, goals
     - pass; mutants 29 of 30 and 19 of 20 (the two listed survivors),
       coverage 99.27% of lines and 98.87% of branches

Run 27's sign-off ended::

   SIGNOFF FAIL casarca (not signed off): 24 passed; failed: routing, lvs, slack;
   open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

``--record`` wrote runs/signoff.csv from this run. The project's own checks on the
final database, from the same ``make signoff``: XCHECK PASS; SCAN PASS, 8 chains,
1,854 shifts; BIST on the final netlist passed (map 0x000 with good macros, 0x008 with
``u_cmp_tmpl2`` faulted, 0x200 with ``u_rst_state`` faulted, 2,872 core cycles);
``scripts/check_targets.tcl`` passed every target (core utilization 51.99%); and ``scripts/layout_targets.tcl``,
run beside it on the same database, passed every target: clk_core insertion
2.143 ns and skew 0.237 ns, hold buffers 2.14% of cell area (1,262 cells), scan
wire 4.77%, static drop at 1.25 times the BIST power 1.28% on VDD and 1.10% on VSS
(estimates), in shift 0.29% and 0.31%.
``make signoff`` ran the same layout_targets script last, and it passed every
target as well (``layout_targets: every target passes``). ``make signoff``
exited with status 2, for the sign-off's FAIL.

``.ci/run`` passed on a fresh clone of 8dcc820 with an empty HOME in 13 minutes,
beside the release run. ``make handoff`` on run 27's database, started by hand
once the sign-off had ended, wrote every view and read each back (``HANDOFF
PASS: every view in build/casarca/handoff reads back``), and ``make
integration-tables TABLE_RUN=27 TABLE_COMMIT=8dcc820`` filled the tables of
doc/integration.rst from the run. The release script's own ``make handoff``,
after ``make signoff``, ended the same way (``HANDOFF PASS``, status 0).

Verdict
-------

Release 1.0 is commit 8dcc820 and is **not signed off**: its run ended SIGNOFF
FAIL, with the ECO round's repairs lost to a router short. The closures that the
release keeps: DRC on every deck, antennas, the grid, IR at the workload, the
goals (line rate, latency, BIST cycles, die area), bench, gate-level simulation,
equivalence, mutants, coverage, and the project's own scan, BIST, reset and
target checks. The open items are the pending rows: setup, recovery, hold,
``tdo``, slew and capacitance, clock-pin slew, and the TopMetal1 short in
routing and LVS.


Marker reroute: trial on run 27's database and run 28
-----------------------------------------------------

A trial at 4 threads loaded run 27's rejected ECO database, took out the wires of
net5844 and net13614, and ran the detailed router again on their global routes:
44, 52, 24, 24, ..., 7, 1 and 0 markers by round, then 0 antenna nets, in 17
minutes. Commit d168383 puts that reroute into the ECO round, up to three times.

Run 28 repeated the ECO stage at d168383 at 8 threads on a copy of run 27's build
folder up to ``route.odb`` (whose stamps hash the same scripts and inputs). Its
repair steps and second route matched run 27's, and its antenna rounds went from 84
nets to 0 in two rounds (28.0 and 10.5 minutes). The marker reroute then made the
same short again twice: 2 markers, net5844 against net13614 on TopMetal1, after
reroute 1 (8.5 minutes; 58 markers in its first round) and after reroute 2 (6.8
minutes). Run 28 was stopped in its third reroute, since the round would have been
rejected as run 27's was; it gave no GDS and no sign-off.

So rerouting the two nets on their own global routes does not remove the short at
8 threads, though it did at 4: at the end of run 27's round and of both of run
28's reroutes the two wires share one TopMetal1 track for 259 um, and the router's
later rounds do not move either off it, while the 4-thread trial, whose rounds
run in another order, ended with them apart. Still open: routing the two nets again from global routing with
their guides moved, or the TopMetal1 tracks checked against the layer's width and
spacing, and the same repair in the route stage, whose own first route leaves one
TopMetal1 short as well.

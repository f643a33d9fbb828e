Runs 86, 91 and 93: the ECO round reads its own route
=====================================================

A clean build of c2baad3 (``make signoff``) on two other hosts ended with a
setup miss that the pending list does not cover, the same in func, bist and tap:

.. code-block:: text

   casarca:slack:setup/func/slow_1p08V_125C: -0.076299 ns (at least 0), u_core.u_lookup.s2_same_index$_DFF_PN0_/Q to u_core.u_lookup.u_cmp_state.u_macro/A_DIN[61]; 1 of 17117 endpoints miss, by 0.0763 ns in all

Those hosts' databases and logs were not available here. On this host the same
commit gives other layouts, and every one of them passes.

Cause
-----

The layout does not repeat exactly from one build to the next. Run 86 (c2baad3,
8 threads) repeated run 85 figure for figure. Trial 87 (c2baad3, 4 threads) and run
91 (5197f4c, 8 threads) share another route. Run 91's inputs up to the detailed
route are those of run 86 and its thread count is the same, yet the two routes
part at the router's first step (40,274 against 40,269 vertical wires). The
cause of that difference was not traced. The ECO round closes each layout to
within a few tens of picoseconds, and each of its passes routes the whole chip
again. That route moves near-critical paths by up to about 0.1 ns either way.
Run 83 lost 0.088 ns on a parser path that way, and trial 88 below lost 0.082
ns at A_WEN. Before 5197f4c no pass read the third pass's route, so whatever
that route lost went to the sign-off unseen.

On this host's layouts the state bank's write data pins have room. In run 86's
first-pass database, A_DIN[61] read +0.150 ns on the path from ``s2_same_index``,
which passes two hold delay cells (1.37 ns) in front of the pin. The tightest
endpoint was A_WEN, whose last gate is a nor2b_2 driving 87.5 fF in 0.70 ns
with no stronger size in the kit.

Fix
---

5197f4c and 4b74155 change the ECO round (``flow/eco.tcl``, Makefile,
``flow/finish.tcl``):

- Every pass extracts its own routed wires at the end and reads setup (slow) and
  hold (fast) as its next pass would. This read agreed with the sign-off's
  slack item to within 0.001 ns on trials 87 and 89. Trial 90 read trial 87's
  third-pass database at +0.054 and +0.056 ns, and the sign-off at +0.0536 and
  +0.0565 ns.
- A pass is kept only if it leaves no more router markers than its start and
  either closes setup and hold or misses them by no more than its start did.
  Otherwise the database it started from goes on.
- Passes 4 and 5 run as make stages after the third pass and repair only when
  the database before them misses setup or hold. They aim setup 0.1 and 0.15 ns
  ahead, and they also buffer weak gates on short paths as the first pass does.
  Without a miss they pass the database on unchanged. The final database is
  read from eco5.
- The pass writes its database before the routed read (4b74155). The kit's
  extraction drops the router's minimum-area patches from the wires that it
  reads (probe 92 on run 86's third-pass database: 17,795 patches on the first
  20,001 routed nets before extraction, none after). 5197f4c wrote the pass
  after the read, and run 91 failed on it. Run 93's final ECO database holds
  17,745 patches on the same nets.

Trials on this host
-------------------

.. list-table::
   :header-rows: 1

   * - Run or trial
     - Start
     - Result
   * - run 86: c2baad3, empty folder, 8 threads, ``signoff run --only slack``
     - grt -2.570 ns, first extraction -2.485 ns (as run 85)
     - sign-off setup +0.0568 ns (A_WEN), hold +0.0482 ns
   * - trial 87: c2baad3, empty folder, 4 threads, ``--only slack``
     - first extraction -2.461 ns
     - sign-off setup +0.0536 ns (A_WEN), hold +0.0565 ns
   * - trial 88: a fourth pass with sizing alone and a 0.1 ns aim, on run 86's
       first-pass database
     - -0.089 ns (A_WEN), hold +0.055 ns
     - sized 3 cells to +0.055 ns in its view, routed read -0.027 ns (kept,
       since it misses by less than its start)
   * - trial 89: 5197f4c's fourth pass on the same database, then its fifth,
       finish and ``--only slack``
     - -0.089 ns, hold +0.055 ns
     - 3 cells sized and one buffer behind the nor2b_2 on A_WEN's path,
       routed read +0.100 ns and +0.055 ns. The fifth pass passed it on and
       the sign-off read setup +0.0999 ns, hold +0.0551 ns
   * - trial 90: 5197f4c's fourth pass on trial 87's third-pass database
     - +0.054 ns, +0.056 ns
     - passed on unchanged
   * - run 91: 5197f4c, empty folder, ``make signoff SIGNOFF_FLAGS=--record``
     - first extraction -2.461 ns, passes 1 to 3 read -0.103, +0.087 and +0.054
       ns on their own routes
     - passes 4 and 5 found no miss and passed eco3 on unchanged. Sign-off
       setup +0.0536 ns, hold +0.0565 ns, but routing and DRC failed on
       minimum-area markers (below)
   * - run 93: 4b74155 over run 91's build folder, from the first ECO pass
     - run 91's route
     - below

Trials 88 to 90 ran at 3 threads on copies of the databases, outside make.
Trial 88's round is 5197f4c's without the weak-gate buffers, and it is not in
the tree.

Run 91
------

Run 91's sign-off ended ``SIGNOFF FAIL casarca (not signed off): 26 passed;
failed: routing, drc; open: slack``:

.. code-block:: text

   fail rules/Min_Area/Metal2: 15735 in .../routing/violations.txt: _00013_ at 1373.280 841.680 um, ...
   fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (578.31, 932.21) in casarca
   fail rule/M2.d: 48407 of 'Min. Metal2 area (µm²) = 0.144' at (1180.32, 1955.52) in casarca, ...
   fail rule/M3.d: 7508 of 'Min. Metal3 area (µm²) = 0.144' ...
   fail rule/M4.d: 1886 of 'Min. Metal4 area (µm²) = 0.144' ...
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

``scripts/layout_targets.tcl`` could not decode its scan wires (``cannot
measure: key "4" not known in dictionary``), on the same database, whose wires
the extraction had rewritten. The other groups of the sign-off and the other own
checks passed, and ``make handoff`` was not run.

Run 93
------

Run 93 is 4b74155 in a fresh clone over run 91's build folder. Make held the
stages to the route by their stamps and ran the ECO passes, finish, ``signoff
run`` (17:17 to 18:18) and the own checks. Its passes read as run 91's did
(-0.103, +0.087 and +0.054 ns of setup), and passes 4 and 5 passed eco3 on
unchanged.

.. list-table:: Run 93's sign-off and own checks
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run``
     - ``SIGNOFF OPEN casarca (not signed off): 28 passed; open: slack``.
       Routing 6 of 6 and DRC on every deck pass (3,697 s)
   * - slack
     - open on ``tdo`` alone, -2.5709 ns slow and -0.4763 ns typical (the
       listed miss). Worst other setup +0.0536 ns (``u_lookup.s2_lookup`` to
       ``u_cmp_state`` A_WEN), worst hold +0.0565 ns, every mode
   * - bench, gatesim, mutants, coverage
     - 18 of 18, 24 of 24, 29 of 30 and 18 of 20 (survivors 20, 107, 110),
       99.31% and 98.92%
   * - ``scripts/xcheck.sh``, ``scan_shift.sh``, ``bist_gate.sh``
     - pass; 8 chains, 1,956 shifts; 2,872 cycles, faulted macros named
   * - ``scripts/check_targets.tcl``
     - every target passes, 53.79% routed
   * - ``scripts/layout_targets.tcl``
     - every target passes; scan wire 4.68%, hold buffers 2.26% (1,429
       cells), clk_core insertion 2.123 ns and skew 0.217 ns
   * - ``make handoff``
     - HANDOFF PASS, every view read back

.. list-table:: Runs 85 and 93
   :header-rows: 1

   * - Figure
     - Run 85 (db29e88)
     - Run 93 (4b74155)
   * - worst setup, slow
     - +0.0568 ns
     - +0.0536 ns
   * - worst hold, fast
     - +0.0482 ns
     - +0.0565 ns
   * - tdo, slow / typical
     - -2.572 / -0.478 ns
     - -2.571 / -0.476 ns
   * - routed utilization
     - 53.79%
     - 53.79%
   * - power at the workload, typical
     - 142.3 mW
     - 142.2 mW

What is not shown
-----------------

No layout on this host left a miss after its third pass, so no run from an
empty folder has used passes 4 and 5 for a repair. Their repair is shown only on
a first-pass database (trial 89). A miss like the one on the other hosts is
repaired only if sizing, weak-gate buffers and at most two more routes reach it.
A fifth pass whose own route still misses is kept if it misses by less than its
start, and its miss then goes to the sign-off. No run or trial had a pass
turned away for its timing, so that branch has not run. Why A_DIN[61] missed on
the other hosts was not found, since their databases were not available. Run 93
starts from run 91's route, whose stages make held by their stamps, and is not
a build from an empty folder.

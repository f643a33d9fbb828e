Runs
====

Each row is one run that decided something. Timing is at the slow corner for
setup and the fast corner for hold, in func unless noted.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
   * - `01 <01-protocol-models.rst>`_ protocol models
     - 650a8b4
     - model
     - -
     - -
     - -
     - -
     - -
     - -
   * - `02 <02-chip-bench-first-runs.rst>`_ chip bench
     - 23f8cd1
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
   * - `03 <03-reset-xcheck.rst>`_ four-state reset check
     - 48b795a
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
   * - `04 <04-first-placement.rst>`_ first placement
     - RTL between 9dd331c and ef424d1, flow 068f4f2
     - clock tree
     - -2.559 ns
     - -291.1 ns
     - -0.86 ns
     - not routed
     - not run
     - 723,821 um2 (synthesis)
   * - `05 <05-placement-at-52.rst>`_ placement at 52%
     - RTL 7c589da, flow 9532f27
     - clock tree
     - -2.481 ns placed, -2.520 ns after the tree (tdo), -1.810 ns core
     - -382.3 ns placed, -272.9 ns after the tree
     - -0.883 ns (transmit pins), +0.051 ns core
     - not routed
     - not run
     - 724,330 um2 (synthesis)
   * - `06 <06-placement-repair.rst>`_ placement repair (runs 06, 07)
     - RTL 48514e4, flow 08962ff
     - clock tree
     - +0.011 ns registers, -2.641 ns ``tdo``
     - -2.641 ns
     - +0.026 ns registers, -1.025 ns transmit pins
     - not routed
     - not run
     - 721,829 um2 (synthesis)
   * - `07 <07-grid-and-hub-channel.rst>`_ grid and channels (runs 08 to 14)
     - RTL b8faf2a
     - global route
     - -2.468 ns (global route, flow SDC)
     - -131.1 ns
     - -0.091 ns (global route)
     - 0 (run 14), 239 (run 13)
     - not run
     - 722,940 um2 (synthesis)
   * - `08 <08-first-full-pass.rst>`_ first full pass (run 15)
     - RTL b8faf2a, flow 0f4fbf7
     - sealed, filled GDS and ``signoff run``
     - -6.456 ns (func, slow, extracted)
     - 838 endpoints
     - -0.111 ns registers, -1.103 ns transmit pins (fast)
     - 3 gcells at global route
     - 14 router markers; kit decks 64 back-end and 13 fill markers (two extra decks unfinished)
     - 973,302 um2 of standard cells (routed)
   * - `09 <09-second-full-pass.rst>`_ second full pass (runs 16 to 18)
     - RTL 3836597, flow ff69d17 (run 18, clean checkout)
     - sealed, filled GDS and ``signoff run``
     - -3.337 ns (func, slow, extracted); -2.611 ns with the chain-head bound
     - 198 endpoints
     - -0.058 ns registers, -0.051 ns transmit pins (fast)
     - 0 (254 in run 16)
     - 0 router markers; kit decks: 2,879 GFil.j fill markers, Pad.fR at the bond pads aside
     - 977,646 um2 of standard cells (routed)
   * - `10 <10-closure-pass.rst>`_ closure pass (runs 19 to 23)
     - run 21: 8962fcb, fresh clone; run 23: 61401e7, ECO onward on run 21's routed database
     - sealed, filled GDS and ``signoff run`` (both)
     - run 21: -1.144 ns; run 23: -1.006 ns (func, slow, extracted)
     - run 21: 150 endpoints; run 23: 96 endpoints
     - run 21: -0.003 ns (shift); run 23: -0.013 ns (BIST scan inputs)
     - 0
     - run 21: 0 router markers, every kit deck clean
     - 973,094 um2 of standard cells (run 21, routed)
   * - `11 <11-release-1.0.rst>`_ release 1.0 (trials 25, 26, run 27, run 28)
     - run 27: 8dcc820, fresh clone (the release); run 28: d168383, ECO onward on run 27's routed database
     - run 27: sealed, filled GDS, ``signoff run`` and ``make handoff``
     - run 27: -1.569 ns (func, slow, extracted; its ECO round not taken)
     - run 27: 158 endpoints
     - run 27: -0.020 ns (func), -0.004 ns (shift)
     - 0
     - run 27: one TopMetal1 short from the first route
     - 972,041 um2 of standard cells (run 27, routed)
   * - `12 <12-release-1.1.rst>`_ release 1.1 (trials 29 to 31 and 33 to 37, run 32)
     - run 32: f4ff4eb, fresh clone (the release); trials on copies of run 27's and run 32's databases
     - run 32: sealed, filled GDS, ``signoff run`` and ``make handoff``
     - run 32: -1.124 ns (func, slow, extracted; ECO round taken)
     - run 32: 61 endpoints
     - run 32: -0.019 ns (5 scan inputs)
     - 0
     - run 32: 0 router markers, LVS match, every kit deck clean
     - 975,545 um2 of standard cells (run 32, routed)
   * - `13 <13-eco-view.rst>`_ the ECO round's view against its route (probes on run 32, trials 38 and 39)
     - probes on copies of run 32's databases (f4ff4eb); trial 38: cb311a2 and trial 39: 8339c60, ECO round on run 32's routed database
     - trial 38: ECO round, 0 markers, 0 antenna nets (no sign-off); trial 39: ECO round, 0 markers, 0 antenna nets, -1.652 ns, hold -0.129 ns (no sign-off)
     - trial 38: -1.644 ns (func, slow, round's extraction)
     - trial 38: TNS -79.33 ns
     - run 32: 5 scan inputs, 4 of them behind clock-slew buffers (view up to 0.30 ns optimistic); trial 38: -0.070 ns
     - no new figure
     - no new figure
     - no new figure
   * - `14 <14-rebuild-and-topmetal1.rst>`_ rebuild on a new machine, the ECO round's route, TopMetal1 (run 40, trials 41 to 46)
     - run 40: f358858 from an empty build folder (make route in the checkout, make signoff and make handoff in a fresh clone over that build); trials on copies of run 40's routed database
     - run 40: sealed, filled GDS, ``signoff run``, own checks and ``make handoff``; trial 41 stopped (router); trials 42 and 43: ECO round, 0 markers; trial 44 stopped after its first detailed round; trial 45: TopMetal1 at 3.28 um, 0 markers (no antenna check); trial 46: the first route with those tracks, 133 markers after eight rounds (stopped)
     - run 40: -1.124 ns (func, slow, extracted; run 32's figure); trial 45: -1.353 ns on the first route's netlist (-1.569 ns at 2.28 um)
     - run 40: -22.39 ns (61 endpoints)
     - run 40: -0.019 ns (5 scan inputs)
     - 0
     - run 40: 0 router markers, LVS match, every kit deck clean
     - 975,545 um2 of standard cells (run 40, routed)
   * - `15 <15-topmetal1-strap-spacing.rst>`_ TopMetal1 strap spacing, the fitted wire model, the ECO round's markers (trials 47 to 52, runs 48 and 49)
     - run 48: a9e97bc from an empty build folder (fresh clone); run 49: 2e61876 in a fresh clone over run 48's build; trials on copies of run 48's databases; trial 50: a9e97bc's global route and first route with e9cf242's wire model, 2e61876's ECO round, at 4 and 6 threads
     - run 48: first route and ECO round (not taken), stopped in the fill step; run 49: ECO round (not taken), its sign-off stopped at once; trial 49 stopped in its route; trial 50: global route, first route and ECO round (taken), own timing read; trial 52 (123db13's ECO round): a segmentation fault in its first start, its second unfinished
     - run 48: -1.426 ns at the first route (own read); trial 50: -0.653 ns at the first route, -1.085 ns after its ECO round (own read, func)
     - run 48: -100.27 ns (ECO round's extraction); trial 50: -17.41 ns
     - trial 50: +0.005 ns (func, own read)
     - 0 (runs 48 and 49, trial 50)
     - run 48: 0 router markers at the first route, 2 TopMetal1 shorts after the ECO round; run 49: 3; trial 50: 0 after the ECO round
     - no sign-off figure
   * - `16 <16-eco-along-global-routes.rst>`_ the ECO round along the kept global routes, its second pass (run 53, trials 54 to 63)
     - run 53: 1d5fcbb from an empty build folder (fresh clone) to the route, 757d42b from the ECO round in the same clone; trials on copies of trial 50's and run 53's databases at 6 and 8 threads
     - run 53: sealed, filled GDS, ``signoff run``, own checks and ``make handoff``; trials 54, 59, 60, 62, 63: ECO rounds or passes, 0 markers, 0 antenna nets (own reads)
     - run 53: -0.453 ns (sign-off); trials 62 and 63: -0.371 and -0.394 ns (own read)
     - run 53: -9.761 ns (40 endpoints)
     - run 53: -0.0017 ns (func), -0.0098 ns (shift); trials 62 and 63: +0.048 and +0.050 ns (func, own read)
     - 0
     - run 53: 0 router markers, LVS match, every kit deck clean
     - 977,499 um2 of standard cells (run 53, routed)
   * - `17 <17-setup-buffers.rst>`_ buffers for weak gates on setup paths, ECO routes that did not finish (runs 64 and 66, probes 65 and 68)
     - run 64: 1a29fac from an empty build folder (fresh clone); run 66: 8192ac4 from run 64's route (fresh clone)
     - run 64: first route, ECO pass 1 route stopped at 20 markers; run 66: ECO pass 1 route ended at 10 markers after 30 rounds, antenna round stopped at 20 after 27 rounds
     - run 64 at the ECO extraction: -0.704 ns (as run 53); probe 68: 0.67 ns less arrival with the buffers (placement estimate)
     - run 64 at the ECO extraction: -18.22 ns
     - run 64 at the ECO extraction: -0.018 ns
     - 0
     - run 64: 0 markers after the first route; run 66: 10 and 20 markers in the ECO round (stopped)
     - -
   * - `18 <18-strap-gaps.rst>`_ TopMetal1 strap gaps in the ECO round, run 67 (probe 70, trials 69 and 71)
     - run 67: a08797e from run 66's route (fresh clone; run 64's stages from an empty build folder at 1a29fac); trial 69: a08797e with a guide-move patch on run 66's route at 6 threads; trial 71: a macro pin patch, second pass on run 67's eco.odb at 8 threads
     - run 67: sealed, filled GDS, ``signoff run``, own checks and ``make handoff``; trial 69: ECO pass 1 route at 1 marker, stopped in its marker reroute; trial 71: pass 2 not taken (4 markers), no SRAM pin over slew in an own read
     - run 67: +0.0737 ns (sign-off; tdo, the listed miss, -2.569 ns)
     - run 67: 0 (tdo aside)
     - run 67: +0.0462 ns (func), +0.0497 ns (shift)
     - 0
     - run 67: 0 router markers in both ECO passes, LVS match, every kit deck clean
     - 978,018 um2 of standard cells (run 67, routed)
   * - `19 <19-empty-folder-run.rst>`_ runs from empty build folders; the ECO round's global route from disk (runs 73, 80 and 81, probes 75, 76 and 78, trials 74, 77 and 79)
     - run 73: 2679189, run 80: 2324a9a, run 81: 27b7820, each from an empty build folder (fresh clone); trials 74 and 77: patches on 2679189 at 7 threads on run 73's databases
     - runs 73, 80 and 81: sealed, filled GDS, ``signoff run``, own checks and ``make handoff``; trials 74 and 77: ECO passes, 0 markers (own reads)
     - runs 80 and 81: +0.0265 ns (sign-off; tdo, the listed miss, -2.569 ns); run 73: +0.0737 ns
     - runs 73, 80 and 81: 0 (tdo aside)
     - runs 80 and 81: +0.0395 ns (func), +0.0438 ns (shift); run 73: +0.0462 and +0.0497 ns
     - 0
     - runs 73, 80 and 81: 0 router markers in both ECO passes, LVS match, every kit deck clean
     - 977,996 um2 of standard cells (runs 80 and 81, routed)
   * - `20 <20-design-repairs.rst>`_ the repaired RTL laid out anew (run 82, trials 1 and 2)
     - run 82: 529ff36 from an empty build folder (fresh clone); trials 1 and 2: 1596006 and ba8f69e to the clock tree at 8 threads
     - run 82: sealed, filled GDS and ``signoff run``; trials: utilization only (50.04% and 49.04% placed)
     - run 82: +0.0267 ns (sign-off; tdo, the listed miss, -2.540 ns)
     - run 82: 0 (tdo aside)
     - run 82: +0.0477 ns (every mode)
     - 0
     - run 82: 0 router markers in both ECO passes, LVS match
     - 53.64% utilization on the final database, 53.59% on the first route (run 82)
   * - `21 <21-clock-tree-and-third-eco-pass.rst>`_ the TCK root's fanout, lockup latches on leaves, and a third ECO pass (runs 83 and 84, trial 83, probe 83)
     - run 83: b9fb4d8 from an empty build folder (fresh clone); run 84: 52b238f over run 83's build folder from the third ECO pass; trial 83: b9fb4d8's tree step on run 82's placement at 8 threads
     - runs 83 and 84: sealed, filled GDS and ``signoff run``; trial 83: to global route
     - run 84: +0.0676 ns (sign-off; tdo, the listed miss, -2.555 ns); run 83: -0.0196 ns
     - run 84: 0 (tdo aside); run 83: 1 endpoint
     - run 84: +0.0535 ns (every mode); run 83: +0.0503 ns
     - 0
     - runs 83 and 84: 0 router markers in every ECO pass, LVS match
     - 53.65% utilization on the final database (run 84)
   * - `22 <22-admission-wait.rst>`_ a link frame short of switch room waits at its type byte (run 85)
     - run 85: db29e88 from an empty build folder (fresh clone); sign-off at eec26b8 on the same build folder, no stage rebuilt
     - run 85: sealed, filled GDS, ``signoff run``, own checks and ``make handoff``
     - run 85: +0.0568 ns (sign-off; tdo, the listed miss, -2.572 ns)
     - run 85: 0 (tdo aside)
     - run 85: +0.0482 ns (every mode)
     - 0
     - run 85: 0 router markers in every ECO pass, LVS match, every kit deck clean
     - 53.79% utilization on the final database (run 85)
   * - `23 <23-eco-routed-read.rst>`_ the ECO round reads its own route; passes 4 and 5 (runs 86, 91 and 93, trials 87 to 90, probe 92)
     - run 86: c2baad3, run 91: 5197f4c, both from empty build folders (fresh clones); run 93: 4b74155 over run 91's build folder from the first ECO pass; trial 87: c2baad3 at 4 threads
     - run 86 and trial 87: GDS and the sign-off's slack item; run 91: GDS and ``signoff run`` (routing and DRC failed); run 93: sealed, filled GDS, ``signoff run``, own checks and ``make handoff``
     - run 93: +0.0536 ns (sign-off; tdo, the listed miss, -2.571 ns); run 86: +0.0568 ns; run 91: +0.0536 ns
     - run 93: 0 (tdo aside)
     - run 93: +0.0565 ns (every mode)
     - 0
     - run 93: 0 router markers in every ECO pass, LVS match, every kit deck clean; run 91: 48,407 Metal2 minimum-area markers
     - 53.79% utilization on the final database (run 93)
   * - `24 <24-ack-only-wait.rst>`_ ack-only frames wait for the radio transmit FIFO; the compressor's decision channel widened to 140 um (trials 95 and 99, runs 96 and 100, probes 97 and 98)
     - trial 95: b81b239 with the RTL of 9385eb9 (c63efed's layout inputs), empty build folder; run 96: c63efed, empty build folder (fresh clone); trial 99: 3291e1a's floorplan on 2fff921; run 100: 3291e1a, empty build folder (fresh clone)
     - trial 95: first ECO pass (stopped); run 96: first detailed route (stopped); trial 99: first route; run 100: sealed, filled GDS, ``signoff run``, own checks and ``make handoff``
     - run 100: +0.1352 ns (sign-off; tdo, the listed miss, -2.557 ns); trial 95: -6.947 ns at the first extraction
     - run 100: 0 (tdo aside); trial 95: -780.8 ns at the first extraction
     - run 100: +0.0511 ns (every mode)
     - 0
     - run 100: 0 router markers in every ECO pass, LVS match, every kit deck clean; trial 95: 3 router markers after a 53-minute first route
     - 53.73% utilization on the final database (run 100)

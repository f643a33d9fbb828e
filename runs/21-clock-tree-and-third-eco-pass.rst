Runs 83 and 84: the clock tree's fanout and lockup latches, and a third ECO pass
================================================================================

Run 82 (runs/20) left two clock-tree items open beside ``tdo``: the TCK tree's
root buffer drove 16 branch buffers against Liberty's fanout limit of 8, and the
gate of one lockup latch read 201.5 ps of clock-pin slew at typical against 150
ps. Both came from the tree step, so run 83 laid the chip out again from an
empty build folder with a repaired ``flow/cts.tcl``. Its sign-off closed both and
read one new setup miss, which run 84 repairs with a third ECO pass.

Causes
------

.. list-table::
   :header-rows: 1

   * - Item
     - Cause (read from run 82's cts.odb and cts.log)
     - Repair
   * - ``clkbuf_0_tck_core/X`` drives 16 pins
     - The TCK tree's 82 sinks lie within about 180 x 130 um, so every
       H-tree segment is shorter than the distance between buffers (100 um)
       and the tree builder put no buffer on levels 1 to 3: path depth 2, no
       leaf buffers, the root driving the 16 level-4 buffers itself.
     - CLOCK FANOUT step after the tree (b9fb4d8): the loads of any tree net
       over 8 are cut by place, west to east, into groups of at most 8, each
       behind a new buffer like the driver at its group's middle. Every load
       of the net passes one stage more.
   * - ``scan_lockup_5_457/GATE_N`` 201.5 ps
     - The tree builder does not cluster lockup latches with the registers.
       Five of the seven latches stayed on branch nets above the leaves, 87
       to 877 um from the branch buffer (probe 83 on run 82's cts.odb: gate
       slews up to 421 ps at the slow corner with placement parasitics).
       The ECO round's clock-pin slew buffers look at register ``CLK`` pins
       only.
     - LOCKUP LATCHES step after the long-leaf step (b9fb4d8): a latch on a
       net that also feeds tree buffers gets a leaf buffer (buf_8) of its own
       beside it on that net; the two latches already on leaves stay.

Trial 83 ran the new tree step on run 82's placement (8 threads): the TCK root
split into two buffers of 8, lockup gate slews 27 to 47 ps at the slow corner
(probe 83), lockup latch D hold in shift 0.16 to 0.28 ns at the fast corner, the
tree step's slack as run 82's (-0.345 ns setup, +0.050 ns hold before the ECO
round), and global route setup -0.026 ns (run 82: -0.004 ns), hold +0.034 ns, no
overflow.

Run 83
------

Commit b9fb4d8 from a fresh clone and an empty build folder (``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record``), started at 02:02.

.. list-table:: Run 83's stages
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis to first route
     - 02:02 to 02:49; the same tree-step and global-route figures as trial
       83; detailed route 9 rounds to 0 markers, antenna round to 0
   * - ECO pass 1
     - extraction -0.046 ns setup, -0.002 ns hold; 72 SRAM pin buffers, 21
       drivers sized up, 4 clock-slew buffers, 19 hold buffers; route 7
       rounds to 0 markers, antenna round 4 rounds to 0; taken
   * - ECO pass 2
     - extraction +0.003 ns setup, +0.039 ns hold; 2 SRAM pin buffers, 4
       drivers sized up, 2 cells sized for setup (read +0.068 ns before its
       route), 3 hold buffers; route 8 rounds to 0
       markers, antenna round 4 rounds to 0; taken
   * - finish
     - 03:48, sealed and filled GDS

.. list-table:: Run 83's sign-off (``signoff run``, build/signoff_full)
   :header-rows: 1

   * - Group
     - Result
   * - electrical
     - every item passes; fails only on its pending row, which has nothing
       left under it ("remove the row")
   * - clocks
     - every item passes; fails only on its pending row ("remove the row")
   * - slack
     - setup -0.0196 ns at the slow corner in func, capture, bist and tap
       (``u_parser.stream_count[2]`` to ``u_parser.lk_req_signature[9]``, one
       endpoint); hold +0.0503 ns (fast); ``tdo`` -2.5546 ns slow, -0.4676 ns
       typical (the listed miss)
   * - lock, design, size, structure, placement, equiv, bench (18 of 18),
       crossings, antenna, grid, power, macros, parasitics, corners, coverage,
       exceptions, constrained, sdc, ir, gatesim (24 of 24), lvs, routing,
       rtl, mutants, drc (7,056 s, the last group)
     - pass

Run 83's own scripts (xcheck, scan shift, BIST on the netlist, check_targets,
layout_targets) and ``make handoff`` passed on its final database.

An own extraction of run 83's eco2.odb (``runs/probes/timing_read.tcl``) reads
the same path at -0.020 ns. The second ECO pass had sized it to +0.068 ns on the
first pass's wires; its own route then took 88 ps back, and no later pass read
those wires. The worst path drives 47 to 52 fF from an xnor2_1 and a nand3b_1
(slews 0.64 and 0.72 ns).

Run 84: a third ECO pass
------------------------

52b238f adds a third ECO pass (``ECO_PASS=3``, eco2.odb to eco3.odb, the same
round as the second), and finish reads eco3.odb. Run 84 is 52b238f in a fresh
clone over a copy of run 83's build folder: the stamps of ECO passes 1 and 2
were renewed by hand for the new eco.tcl, whose edit changes only which
databases a pass number names, so make started at the third pass (04:45). A
build from an empty folder would run passes 1 and 2 again; that they repeat run
83's is expected from the fixed thread count, not shown.

.. list-table:: Run 84's stages
   :header-rows: 1

   * - Stage
     - Result
   * - ECO pass 3
     - extraction -0.020 ns setup (the one endpoint), +0.050 ns hold; 1
       driver sized up for its limits, 2 SRAM pin buffers, 1 cell sized for
       setup (read +0.067 ns before its route), no hold buffer; route 7
       rounds to 0 markers (12,787, 2,175, 1,407, 9, 1, 1, 0), 0 antenna
       nets; taken at 05:05
   * - finish
     - 05:14, sealed and filled GDS
   * - sign-off
     - from 05:14 (below)

.. list-table:: Run 84's sign-off (``signoff run``, build/signoff_full)
   :header-rows: 1

   * - Group
     - Result
   * - lock, design, size, structure, equiv, crossings (19 of 19), placement,
       antenna, grid, bench (18 of 18), parasitics, power, corners, coverage,
       constrained, exceptions, sdc, routing, gatesim (24 of 24), ir, macros,
       rtl, mutants, lvs, drc (7,074 s, the last group), goals
     - pass
   * - slack
     - open: ``tdo`` alone, -2.5546 ns slow, -0.4676 ns typical (the listed
       miss); worst other setup +0.0676 ns (``u_lookup.result_profile_fifo[2][2]``,
       slow), worst hold +0.0535 ns (an SRAM data pin of restorer template 1,
       fast), every mode
   * - electrical, clocks
     - fail only on their pending rows, with nothing under them ("remove the
       row"); 0d466a3 removes the rows, and ``signoff run --only
       slack,clocks,electrical`` with 0d466a3's configuration on run 84's
       build reads electrical 46 of 46 and clocks 70 of 70 passed, slack open
       on ``tdo`` alone
   * - mutants
     - pass, 29 of 30 and 18 of 20; survivors 20, 107 and 110, as in run 82

The sign-off ended with ``SIGNOFF FAIL casarca (not signed off): 26 passed;
failed: clocks, electrical; open: slack`` and wrote its 17 figures to
runs/signoff.csv. The bench's worst compressor latency per profile is 159.1 to
159.9 ns from the launch edge, without pads, as in run 82. The project's own
scripts then passed on run 84's final database:

.. list-table:: Run 84's own checks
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
     - every target passes; utilization 53.65% routed (band 50 to 54%); 7
       lockup latches, each on its launching clock
   * - ``scripts/layout_targets.tcl``
     - every target passes; clk_core insertion 2.160 ns, skew 0.251 ns; clk_rd
       skew 0.016 ns (run 82: 0.120 ns, set by a lockup latch's early gate);
       hold buffers 2.09%; scan wire 4.65%; IR at 1.25 x BIST 1.21% VDD, 1.11%
       VSS (estimates)
   * - ``make handoff``
     - HANDOFF PASS, every view read back

.. list-table:: Runs 82, 83 and 84
   :header-rows: 1

   * - Figure
     - Run 82 (529ff36)
     - Run 83 (b9fb4d8)
     - Run 84 (52b238f)
   * - worst setup, slow
     - +0.0267 ns
     - -0.0196 ns
     - +0.0676 ns
   * - worst hold, fast
     - +0.0477 ns
     - +0.0503 ns
     - +0.0535 ns
   * - tdo, slow / typical
     - -2.540 / -0.459 ns
     - -2.555 / -0.468 ns
     - -2.555 / -0.468 ns
   * - fanout over 8
     - 1 pin (TCK root, 16)
     - none
     - none
   * - clock pins over 150 ps at typical
     - 1 (lockup latch gate, 201.5 ps)
     - none
     - none
   * - routed utilization
     - 53.64%
     - 53.65%
     - 53.65%

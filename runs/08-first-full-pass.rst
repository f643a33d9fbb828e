First full pass to GDS and sign-off
===================================

Run 15, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on commit 0f4fbf7
(RTL b8faf2a), from the clock-tree database of run 14. It is the first run that
reached a routed database, a sealed and filled GDS and a ``signoff run`` with every
check in all five modes. The sign-off figures and verdicts below come from
``build/signoff_full/report.json`` of this run unless a line says otherwise.

Routing
-------

With TopMetal1 open to signals, detailed routing of run 14 fell from 15,198 to
2,598 markers in six rounds and then stayed there: about 1,070 spacing and short
markers on TopMetal1 beside the 10 um straps, 1,170 on Metal4 and 250 on Metal5.
That run was stopped. Signals and clocks now use Metal2 to Metal5, where global
routing had left TopMetal1 under 9% used::

   global route:   Metal5 1 / 0 / 3 overflow, 1.7 min; antenna repair 0.9 min, 7 nets left
                   setup (slow) WNS -2.740 ns, TNS -234.7 ns; hold (fast) WNS -0.077 ns
   detailed route: 14,002 -> 2,421 -> 1,759 -> 33 markers in four rounds, 20.0 min
   antenna round:  18 violations repaired, reroute 7.4 min -> 14 markers (Metal4: 12 short, 2 spacing)
   wire:           3,606,091 um, 0 antenna nets, every net routed

Five of the ten macros (``u_cmp_state``, ``u_cmp_tmpl0``, ``u_cmp_tmpl3``,
``u_rst_tmpl0``, ``u_rst_tmpl1``) have 155 pins each off the routing grid
(DRT-0418), because the floorplan snaps macro origins to 5 nm and not to the track
pitch. The two shorts that sign-off found are Metal4 signal wires on a macro's
supply pins near (1266, 1801) um, by ``u_cmp_tmpl2``, which is not one of the five.
Where the other markers sit was not checked. The next floorplan puts each macro on
the track grid, and detailed routing gets more rounds.

The finish stage streams the DEF with the kit's cells, adds the kit's seal ring,
and fills Activ, GatPoly and Metal1 to TopMetal2 in tiles (about 8 minutes).

Sign-off
--------

The run needed about 40 minutes for everything but drc and mutants. Mutants
passed (29 of 30, 18 of 20) after 46 minutes, and two extra-rule DRC decks were
still running after 75 minutes, when this record was written. Verdicts so far::

   PASS  lock design size structure placement bench antenna grid coverage macros
         power ir parasitics corners sdc constrained mutants
   FAIL  gatesim          23 of 24, test=tap_spi on the final netlist (see below)
   ERROR equiv rtl        [[inserted]] named an output pin (see below)
   FAIL  crossings        13 of 18, core_ready unlisted (see below)
   FAIL  electrical       16 of 46
   FAIL  slack            60 of 105
   OPEN  clocks           65 of 70
   FAIL  routing          4 of 6
   FAIL  lvs              25 of 26

The kit's main deck finished with the front-end and well rules clean, and four of
its six extra-rule decks clean. The back-end and density decks found TopVia1 markers (TV1.a 24, TV1.b
34), Metal5 spacing (M5.b 6) and 13 fill-rule markers (M2Fil.h 7, M3Fil.h 4,
M4Fil.h 1, M2.j 1), besides the Pad.fR markers at the bond pads that sign-off
notes and does not count. The TopVia1 markers are likely in the via arrays between
the 10 um TopMetal1 straps and the TopMetal2 straps or the macro grid.

Worst slack per mode and corner, from the sign-off's own timing tables
(``timing/MODE/CORNER/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - Check
     - Slow
     - Typical
     - Fast
     - Where
   * - setup (func, bist, capture, tap)
     - -6.456 ns, 838 endpoints
     - -0.802 ns, 42
     - +1.124 ns
     - lookup template compare into the result FIFO
   * - ``tdo`` output setup
     - -2.561 ns
     - -0.472 ns
     - +0.575 ns
     - falling-edge launch through both pads
   * - transmit output hold
     - -0.597 ns
     - -0.942 ns
     - -1.103 ns
     - ``sw_txd`` and ``rd_txd`` against the forwarded clocks
   * - hold (func)
     - +0.035 ns
     - -0.060 ns, 6
     - -0.111 ns, 26
     - restorer template bank write data
   * - hold (shift)
     - -2.463 ns, 82
     - -1.655 ns, 91
     - -1.198 ns, 111
     - scan-in pins into the first flop of a chain
   * - recovery
     - -0.259 ns, 24
     - +2.391 ns
     - +3.102 ns
     - core reset fanout

The func setup miss is new at this stage. After the tree the placement estimate
read +0.011 ns on the same compare, and at global route -2.74 ns. The equality tree
of each 64-bit slice now spans the whole 784 um width of its channel, and its
weak gates drive long wires (an ``a221oi_1`` into 0.13 pF, 2.2 ns) with no repair
after the tree.

The project's own checks
------------------------

These ran on the final database and netlist beside the sign-off run, with the
commands of ``make signoff``. Their results are in the table of the README and in
the lines below as far as they had finished when this record was written.

::

   scripts/xcheck.sh final.v          XCHECK PASS
   scripts/scan_shift.sh              SCAN PASS: 8 chains, 1854 shifts
   scripts/bist_gate.sh final.v       good 2,872 cycles, map 000; u_cmp_tmpl2 faulted, map 008;
                                      u_rst_state faulted, map 200 (all PASS)
   scripts/check_targets.tcl          FAIL core utilization 56.18% (band 50 to 54%), every other target passes
   scripts/layout_targets.tcl         PASS hold buffers 2.11%, scan wire 3.95%
                                      PASS clk_core 2.038 ns insertion, 0.191 ns skew (extracted, slow)
                                      PASS clk_sw 1.003 / 0.122, clk_rd 1.019 / 0.122, tck 1.356 / 0.019 ns
                                      FAIL IR at 1.25 x BIST: VDD 2.94%, VSS 2.44% (estimates)
                                      PASS IR at 1.25 x shift: VDD 0.64%, VSS 0.54% (estimates)

The utilization band of ``check_targets.tcl`` is the placement target. On the
routed database the cells include about 3,300 antenna diodes and the tree and repair
buffers, so the figure is 56.2% against 51.9% at placement. The sign-off's own IR
check, at the workload's power, passes. The estimate at 1.25 times the BIST power
is worst at rail ends beside the macro column and over the middle band.

Errors found by this run
------------------------

- The ``[[inserted]]`` entry held the test-mode register's ``Q``, and ``hold``
  takes only inputs, so equiv and rtl could not run. It now holds every ``SCE`` low
  and the test-mode register in reset. Rerun alone on the same netlist with the
  corrected configuration, equiv passes (6 of 6), crossings passes (18 of 18) and
  rtl fails on 265 registers, which has not been read yet.
- test=tap_spi fails on the final netlist from all four starts. Its SCAN
  instruction with short scan_en pulses shifts the chains, which toggles the BIST
  select of the SRAMs while they are enabled, and the macro model stops on an access
  next to an A_BIST_EN change. The RTL does not hold the macros idle in test mode,
  so this is a design fix, not a test fix.
- ``u_core.core_ready`` is a register since the first session and crosses into
  both port domains through synchronizers with no ``[[crossing]]`` entry, and the
  capture-mode entry for ``rst_n`` matches nothing since capture holds ``rst_n``.
  Both are corrected in ``signoff/casarca.toml``.

Failures by class and the planned fix
-------------------------------------

- Timing, lookup compare (setup, 838 endpoints). Repair timing after the tree and
  at global route, or register each slice's match in its channel, which costs a
  cycle of latency that the 163 ns figure has room for only if another is saved.
- Timing, transmit hold and ``tdo``. The transmit paths need their slow-corner
  delay cut before a delay can close hold (runs/06). ``tdo`` stays the plan's
  listed miss.
- Timing, small misses (SRAM write-data hold, reset recovery, scan-in hold). Hold
  repair with the scan-in ports free, and repair_design after the tree stage.
- Electrical. The tree stage splits SRAM inputs with one buffer per net for every
  macro on it. It must give each macro its own buffer and run repair_design after,
  and the BIST address nets need buffering to each macro.
- Clocks. The leaves that drive the SRAM read registers and macro clock pins need
  larger buffers or fewer loads.
- Routing and LVS. Put every macro origin on the track grid (five macros have 155
  pins each off it) and let detailed routing run past four rounds.
- Gate-level bench. Hold every macro's enables low in test mode, in the SRAM
  wrappers, so that scan shift never reaches the arrays.
- Static drop at 1.25 times the BIST power (estimate 2.9%). Feed the rail ends beside
  the macro column, where the estimate is worst.
- DRC. Find the TopVia1 and Metal5 markers in the grid's via arrays (likely from
  the wider straps) and thin the Metal2 to Metal4 fill where it breaks the fill
  rules.
- Configuration. ``[[inserted]]`` and ``[[crossing]]`` corrected (equiv and
  crossings pass on the rerun); rtl still differs on 265 registers, not yet read.

Second full pass from a clean checkout
======================================

Run 18 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on a fresh clone of
commit ff69d17, with ``build/`` an empty cache folder. It rebuilt synthesis to the
sealed, filled GDS and ran ``signoff run`` with every check in all five modes, then
the project's own checks. Runs 16 and 17 were trials from the working tree that
decided the flow changes. Figures below come from run 18 unless a line names
another run.

What changed since run 15
-------------------------

- RTL: every SRAM wrapper holds both ports' enables low in test mode (3836597).
  This is the last RTL change of the pass.
- Synthesis keeps each compare slice a module through technology mapping, so that
  ABC no longer merges the four equality trees with the decision logic.
- Floorplan: a 1650 x 2145 um core for 52% of the routed area, 120 um for every pin
  channel, macro pin edges on the horizontal track grid, a TopMetal1 strap offset
  derived from the macro halos with a check that no macro strap leaves its halo, and
  gap squares in the fill.
- Flow: electrical repair after the tree, design and timing repair on global-route
  parasitics with incremental rerouting, repair buffers joining the slice fences,
  shift hold delay on the scan-in pins kept from later repair, a delay chain for each
  transmit pin chosen from one-corner sessions, up to ten detailed rounds.

Trials
------

Run 16 split each macro's pins on a shared net with a buffer of its own. That put
734 buffers and their hold chains into the pin channels, and global routing
overflowed 254 gcells in the restorer's first 80 um channel::

   Metal3   672489   159937   23.78%   3 / 1 / 126
   Metal5  1272202    87001    6.84%   4 / 0 / 122

Run 17 went back to one buffer per net with electrical repair after it, and widened
the restorer's channels to 120 um. Global routing then had no overflow, setup read
-0.008 ns and hold +0.043 ns, and detailed routing ended clean (12,295, 1,863,
1,277, 10 and 0 markers, then 0 after the antenna round). A timing-only sign-off of
run 17 showed the causes that run 18 still carries:

- The compare slices' match bits cross two macros on their way to the decision
  logic. The macros block Metal1 to Metal4 and Metal5 runs across them, so with
  signals on Metal2 to Metal5 these nets go round the end of the stack. Extracted,
  ``template_match[3]`` carries 236 fF where the global-route estimate gave 128 fF,
  and the path missed by 2.1 ns that global route had shown met. Over a sample of
  2,100 nets the estimate was 0.91 of the extracted wire capacitance, and 1.26 for
  nets above 0.1 pF.
- The setup repair at global route removed the shift hold delay in front of the
  chain heads as buffers it did not need. The tree stage now marks it don't-touch.

Two further trials on run 17's layout are the basis of the next steps. An ECO round
(flow/eco.tcl) extracted the routed wires with the kit's rules (-1.516 ns) and
reached -0.867 ns by sizing, but its incremental detailed route stopped on
non-orthogonal jogs that the router had written at off-grid pins (DRT-1010). With
TopMetal1 open to signals from global routing on (it took 5.8% of its tracks), the
compare path read -1.059 ns after extraction and detailed routing ended with 17
markers, against about 2,600 in run 14.

Run 18
------

::

   synthesis       48,772 cells, 716,888 um2
   floorplan       die 2360.64 x 2853.90 um, core 1650.24 x 2143.26 um, TopMetal1 offset 31.6 um
   placement       48% utilization, WNS +0.022 ns (placement parasitics)
   clock tree      WNS -0.009 ns, hold +0.030 ns; 18 transmit chains, worst slack of the four checks +0.098 ns
   global route    no overflow; setup -3.675 ns at the chain heads' scan inputs, hold +0.042 ns
   detailed route  12,289 -> 1,904 -> 1,258 -> 11 -> 0 markers, 18.9 min; antenna round 6.7 min, 0 markers, 2 antenna nets

Verdicts of ``signoff run``::

   PASS  lock design size structure equiv bench placement coverage macros parasitics
         corners power exceptions constrained sdc mutants
   FAIL  crossings (FIFO alive registers renamed by synthesis), antenna (2 nets),
         grid (30 supply pins), ir (cannot count those cells), slack
   OPEN  electrical, clocks
   FAIL  gatesim, lvs, rtl, routing: only their pending rows from run 15, which
         nothing fails under any more (likewise the recovery row under slack)

The kit's front-end, well, back-end and density decks and five of the six
extra-rule decks found nothing but the Pad.fR markers at the bond pads, which
sign-off notes and does not count. The TopVia1, Metal5 and fill markers of run 15
are gone. The extra-rule front-end deck (well, Activ, fill and gate rules, flat, one
thread) finished after 94 minutes with 2,879 GFil.j markers: where a GatPoly fill
square overlaps an Activ fill square it must extend 0.18 um past it, and the two
fills lie on independent lattices. The whole run took 94 minutes of sign-off::

   SIGNOFF FAIL casarca (not signed off): 17 passed; failed: gatesim, rtl, crossings,
   grid, routing, antenna, ir, lvs, slack; open: drc, clocks, electrical

The recorded figures are in runs/signoff.csv. The own checks that ``make signoff``
ran with the scripts of ff69d17 failed the macro stack check (0.21 um) and could not
measure the scan wirelength or the IR estimate; the results below come from the
mended scripts.

- gatesim passes every run on both netlists, including test=tap_spi on the final
  netlist.
- rtl passes with the new ``[[inserted]]`` entry (sw_txd[3:0] and rd_txd[3:0] are
  not compared).
- Routing and LVS are clean, and reset recovery meets.

Worst slack per check:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 15
     - Run 18
     - Where
   * - setup, func, slow
     - -6.456 ns, 838 endpoints
     - -3.337 ns, 198 endpoints (-2.611 ns with the chain-head bound)
     - chain-head scan inputs (-3.34, -2.85), then the match bits into the
       result FIFO (-2.61)
   * - transmit output hold, fast
     - -1.103 ns
     - -0.051 ns, 4 pins
     - ``rd_txd[0]``
   * - hold, func, fast
     - -0.111 ns, 26
     - -0.058 ns, 6
     - state bank write data
   * - hold, shift, slow
     - -2.463 ns
     - -1.274 ns, 74
     - FIFO pointer synchronizers' D pins across domains
   * - recovery, slow
     - -0.259 ns, 24
     - met
     -
   * - ``tdo``, slow
     - -2.561 ns
     - -2.586 ns
     - the plan's listed miss

Errors found by this run and mended after it
--------------------------------------------

- The Liberty times a scan flop's SCD input whatever its scan enable, so in every
  mode but shift the chain heads' scan inputs, behind about 3 ns of shift hold delay,
  missed the 7.5 ns crossing bound by up to 3.34 ns. The common SDC now bounds those
  eight pins by the 10 ns port period. Naming the scan-in ports in the exception made
  them asynchronous inputs for the crossing check, and a false path to the pins
  (e031572) left the crossing unbounded, which the early run of .ci/run rejected, so the
  pins are found from the pads and given a bound of their own.
- global_connect skips don't-touch cells, which left the 15 kept delay cells on no
  supply net (grid, and ir could not run). They are now tied before they are marked.
- Synthesis kept the receive FIFO's alive registers where it had kept the transmit
  FIFO's, and the crossing entry named only the latter (fffa115).
- The macro stack check failed on the 0.21 um that the track grid costs a flush pin
  edge, and now allows it.

- The IR feed points in the sign-off configuration still gave the old die's
  coordinates, so the layout target script found no wire under them. They are
  listed again from run 18's floorplan with flow/power_sources.tcl.
- The layout target script followed six gates back from a chain-end pad, and the
  transmit delay chains put eight there. It now follows sixteen.

None of these was rebuilt through the layout in this session. The SDC and crossing
changes were checked by rerunning timing and crossings on run 18's final database
(``--only timing,crossings``)::

   PASS  crossings    18 of 18 items passed
   PASS  constrained  40 of 40 items passed
   OPEN  slack        setup/func/slow -2.6105 ns, u_cmp_tmpl3.read_data[57] to result_gen_fifo[2][0], 198 endpoints

The project's own checks
------------------------

Run on run 18's final database and netlist with the scripts of the commit after it::

   scripts/xcheck.sh          XCHECK PASS
   scripts/scan_shift.sh      SCAN PASS: 8 chains, 1854 shifts
   scripts/bist_gate.sh       good 2,872 cycles, map 000; u_cmp_tmpl2 faulted, map 008;
                              u_rst_state faulted, map 200
   scripts/check_targets.tcl  every target passes, utilization 52.15% routed
   scripts/layout_targets.tcl PASS hold buffers 2.28%, scan wire 4.55%
                              PASS clk_core 2.039 ns insertion, 0.192 ns skew (slow, extracted)
                              PASS clk_sw 1.188 / 0.125, clk_rd 1.019 / 0.123, tck 1.356 / 0.019 ns
                              FAIL IR at 1.25 x BIST: VDD 3.89%, VSS 1.56% (estimates)
                              PASS IR at 1.25 x shift: VDD 0.91%, VSS 0.35% (estimates)

The drop estimate on VDD rose from 2.94% in run 15. The worst point lies west of
the macro column in the middle band, and the floorplan gives VDD 12 feed points
against 25 for VSS. The grid's feed and the strap offset are to be read together in
the next pass.

Failures by class and the planned fix
-------------------------------------

- Setup on nets that cross a macro stack: open TopMetal1 to signals (trial above),
  and repair on extracted parasitics once the ECO round routes.
- Shift hold on cross-domain D paths: these are functional paths that shift never
  samples, but the Liberty checks them. Either a hold round in a session with the
  shift constraints, or a written exception in the shift mode.
- SRAM write-data hold (-0.058 ns) and transmit hold (-0.051 ns): a hold margin that
  covers the change from global route to extraction.
- Electrical: 50 SRAM input pins over the macro's 0.595 ns slew limit and two nets
  over 500 fF, and clock-pin slew of 287 ps at typical on 31 BIST registers.
- Antenna: two Metal3 nets after the antenna round.
- DRC: GatPoly fill placed only where it covers an Activ fill square with the end
  cap, or kept clear of Activ fill.

TopMetal1 strap gaps in the ECO round, and run 67 (a08797e)
===========================================================

Runs 64 and 66 (runs/17) did not finish the ECO round's detailed route: run 66's
first pass ended its 30 rounds at 10 markers, 9 on TopMetal1, all within x =
1,188 to 1,203 um over the compare template 2 macro, in the 27.8 um gap between
a VDD and a VSS TopMetal1 strap. Over a macro stack TopMetal1 is the only
vertical layer, so every signal that crosses the stack there takes one of that
gap's tracks.

Probe 70: guides per strap gap
------------------------------

``runs/probes/probe70_strap_gaps.tcl`` loads a route database with its ECO
extraction, counts the TopMetal1 guides that run vertically through each gap
between two straps at each macro's mid-height, and sets that against the gap's
tracks that keep TopMetal1's spacing to both straps (7 in a 27.8 um gap: x =
1,189.00 to 1,208.68 um at the 3.28 um pitch). It counts once on the route's own
guides and once after the ECO round's repair section (``flow/eco.tcl``, LAYERS to
ROUTE, as it stood). All three reads below are on run 66's ``route.odb``, which is
run 64's and run 53's first route to the last digit, at 4 threads.

.. list-table:: Gaps (macro, strap gap) with more guides than tracks
   :header-rows: 1

   * - Read
     - Flow
     - Before the repair
     - After the repair
   * - probe 70
     - c958627 (8192ac4's round)
     - 0 of 204
     - 5 of 204, each 8 guides in 7 tracks
   * - probe 70 again
     - a08797e (blockages one track wider)
     - 0 of 204
     - 5 of 204, the same gaps
   * - probe 70 with trial 69's patch
     - a08797e with ``runs/probes/trial69_strap_gap_guides.patch``
     - 0 of 204
     - 0 of 204

The five gaps after the repair are x = 1,185.6 to 1,213.4 um over the compare
state, template 1, template 2 and template 3 macros, and x = 1,147.8 to 1,175.6 um
over the restorer template 3 macro. Over template 2 the 8 nets are net13621,
net15162, net15166, net15177, net15184, net2183, net3764 and net4164; net4164,
net15177 and net2183 (the net that the new repeater splits) are the ones that the
repair's incremental global route brought in. The route's own guides there held
5 nets, and its wires too (a wire count of ``route.odb`` at y = 1,700 to 1,850
um). The incremental global route, asked for a congestion report, wrote none;
whether it writes one in incremental mode was not checked, so whether it saw
these gaps as over their capacity is not known, nor why it filled them.

Run 66's markers name 7 of the 8 nets that the probe counts in the template 2
gap. The first route has the same gap capacity but filled no gap past its tracks,
and run 53's round, whose first pass routed clean in 17 rounds, was not probed.

a08797e: blockages one track wider
----------------------------------

a08797e widened the strap spacing blockages of the round's global routes by one
TopMetal1 track (3.28 um) on each side, to take the gaps' outer tracks from the
global router's view. Probe 70 again showed that it did not change the five
gaps. Its commit message and first comment said it did; the comment now says what
the probe and run 67 show.

Trial 69: moving guides out of full gaps
----------------------------------------

``runs/probes/trial69_strap_gap_guides.patch`` (against a08797e) counts the
vertical TopMetal1 guides per gap and gcell row after the repair's global route.
Where a row holds more nets than the gap has tracks, a net that the repair
brought into the gap has its TopMetal1 guide moved to the nearest gap with a free
track over the guide's whole length, with Metal5 guides along the two end rows.
On run 66's route it found 96 gap rows over their tracks and moved 3 guides
(net5780 from x 1,147.8 to 1,110.0 um, net4164 and net1941 from x 1,185.6 to
1,147.8 um), leaving none over. Its first start as an ECO pass at 6 threads
stopped on signal 11 inside the timer's arrival search during the repair, before
the guide move (as trial 52 did in the skew round, runs/15). Its second start, at
6 threads from 20:18, moved the same 3 guides, and its route ran 30 rounds in
62.8 min to 1 marker, a TopMetal1 spacing marker between net13620 and net15162
at x = 1,191.5 um, y = 1,865 um, in the same gap near the template 2 macro's top
edge (1,881.3 um); its antenna round (3 nets) ended at 2 markers at the same
place. Its first marker reroute (9 nets within 15 um) stood at 7 markers when it
was stopped at 22:15 to leave the machine to run 67's sign-off; it
wrote no ``eco.odb``. So moving guides out of the over-full gaps did not by
itself let that gap route clean at 6 threads, and the patch is not in the flow.

Run 67: a08797e from run 66's route
-----------------------------------

A fresh clone of a08797e took a copy of run 66's build folder up to the route
(every file but the ECO round's; only ``flow/eco.tcl`` differs, so every stamp up
to the route held) and ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``
from 19:05, then ``make handoff``.

.. list-table:: Run 67's ECO round
   :header-rows: 1

   * - Pass
     - Start, extracted
     - Repair
     - Route
     - Antennas
     - Result
   * - 1
     - -0.704 ns, TNS -18.220 ns, hold -0.018 ns (as runs 53, 64, 66)
     - 9.2 min: the repeater on net2183 and the same six setup buffers as run 66
     - 25.6 min, 8 rounds, 0 markers (12,926, 2,014, 1,450, 55, 7, 4, 4, 0)
     - 5 nets, one round (7.8 min), 0 markers, 0 nets
     - taken
   * - 2
     - +0.086 ns, TNS 0, hold +0.001 ns
     - 0.9 min: 23 SRAM pin buffers, 7 hold buffers, one endpoint delay cell, no repeater
     - 22.9 min, 28 rounds, 0 markers
     - 1 net, one round (5.5 min), 0 markers, 0 nets
     - taken

The pass-2 start is the round's own read of the first pass's routed wires (kit
extraction with the sign-off's capacitance spread), not the sign-off.

Run 67's ``eco.odb`` still holds 8 TopMetal1 guides through the template 2 gap at
y = 1,800 um, but 7 wires: net3764 is laid outside the gap there. Its first pass
thus routed clean with the gap over its tracks in the guides, where run 66's did
not; the repair's difference between the two (9.2 min against 6.6 min, with the
same sizing, buffers and repeater) was not traced.

Run 67's sign-off
-----------------

``make finish`` wrote the sealed, filled GDS at 20:33 and ``signoff run`` ended
at 22:25 (DRC last, about 1 h 52 min in all):

.. code-block:: text

   OPEN  electrical   41 of 46 items passed, 1865 s
         fail slew/func/slow_1p08V_125C: 1 pins over; worst
         u_core.u_restorer.u_rst_tmpl3.u_macro/A_BIST_DIN[18] 0.6721 ns (at most 0.5952)
         (the same pin in shift, capture, bist and tap)
   FAIL  slack        95 of 107 items passed, 1871 s
         fail pending/setup/*: nothing fails under the pending row casarca:slack:setup/*: remove the row
         fail pending/hold/*: nothing fails under the pending row casarca:slack:hold/*: remove the row
         fail output_setup/func/slow_1p08V_125C: -2.5689 ns (at least 0), u_core.u_tap.tdo$_DFFE_NN0P_/Q to tdo
         fail output_setup/func/typ_1p20V_25C: -0.4752 ns (at least 0), u_core.u_tap.tdo_enable$_DFF_NN0_/Q to tdo
         (tdo the same in every mode)
   SIGNOFF FAIL casarca (not signed off): 27 passed; failed: slack; open: electrical;
   not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: DRC on every deck, LVS, routing, antennas, bench (18 of
18), gate-level simulation (24 of 24), equivalence, mutants (survivors 19 and 104
as before), coverage, crossings, clocks, grid, IR, power, corners, parasitics,
sdc, constrained, exceptions and goals. The slack check failed on the two pending
rows alone, which the sign-off asked to remove since nothing failed under them;
7909b0b removes them and gives the electrical row run 67's figure.
``signoff run signoff/casarca.toml --only slack,electrical`` on run 67's build
folder, from a clone of 7909b0b, then read ``OPEN slack`` (the tdo items only,
under their pending row) and ``OPEN electrical`` (the one pin, under its row); a
full ``make signoff`` of HEAD has not been run.

.. list-table:: Run 67, sign-off timing reports (worst path per mode, tdo left out)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typical
     - Hold, fast
   * - func, bist, tap
     - +0.0737 ns (``u_parser.lk_req_signature[5]``)
     - +0.4779 ns (``sw_txd[0]``)
     - +0.0462 ns
   * - capture
     - +0.0737 ns
     - +0.9098 ns
     - +0.0497 ns
   * - shift
     - +2.1455 ns (``rd_txd[3]``)
     - +2.8856 ns
     - +0.0497 ns

Run 53's sign-off had read -0.453 ns of setup on 40 endpoints, -0.0017 ns of hold
(func) and -0.0098 ns (shift), and one net at 514.4 fF.

The project's own checks after the sign-off: ``XCHECK PASS``; ``SCAN PASS: 8
chains, 1854 shifts``; ``BIST PASS`` with good macros (2,872 core cycles) and with
the compare template 2 macro faulted (fail map 008); ``check_targets: every target
passes`` (52.16% routed utilization, 1.299 aspect ratio); layout_targets passed
(hold buffers 2.16% of standard cell area, scan wire 4.78% of routed signal wire,
clk_core insertion 2.297 ns and skew 0.391 ns, BIST static drop 1.28% on VDD and
0.84% on VSS, estimated).
``make handoff`` in the same clone: ``HANDOFF PASS: every view in
build/casarca/handoff reads back``.

The routed picture (``runs/casarca_route.png``) is run 67's, from ``make snapshot``
in its clone.

What this leaves
----------------

- Electrical: one SRAM input pin over slew after the second pass's route, which
  no pass reads again. A read of ``eco.odb`` and ``eco2.odb``: A_BIST_DIN[18] of
  the restorer template 3 macro is on net15148, driven by a buf_1
  (``fanout15149``) to six of that macro's BIST data pins. The second pass put a
  buf_4 beside five of them ([19], [20], [21], [23], [24]) and left [18], under
  its 0.45 ns aim in its view; its sizing ran before those buffers, so the buf_1
  now drives six buf_4 inputs (one from the first pass) and the pin.
- Trial 71 (``runs/probes/trial71_macro_pin_nets.patch``, against 56202bd's flow,
  not in the flow): the macro pin round buffers every SRAM input pin of a net
  that has one over its aim. Run as pass 2 on run 67's ``eco.odb`` at 8 threads:
  37 pin buffers (23 in run 67), route 28.0 min, then one antenna net and four
  TopMetal1 short markers between the VDD strap edge (x = 1,185.6 um) and
  net13614 at y = 2,043 to 2,079 um, in the same strap gap over the compare
  stack, which three marker reroutes kept; the pass was not taken. Own read of
  its rejected database (``runs/probes/timing_read.tcl``, which reads run 67's
  ``eco2.odb`` at 0.672 ns on A_BIST_DIN[18], as the sign-off does): no SRAM
  input pin over its slew limit, clk_core setup +0.077 ns. So the rule clears
  the pin, but its route met the strap gap stall of design review 71.
- tdo: the plan's listed miss, -2.569 ns slow and -0.475 ns typical.
- The over-full strap gaps of the incremental global route (design review 71):
  run 67 routed clean with them, runs 64 and 66 did not, and neither the wider
  blockages nor trial 69's guide move is shown to prevent the stall. The round's
  route time is therefore not bounded by anything shown here.
- Run 67 started from run 64's stages up to the route (a fresh clone and an
  empty build folder at 1a29fac, the same stage inputs), not from an empty build
  folder of its own.

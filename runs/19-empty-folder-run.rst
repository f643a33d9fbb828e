Runs 73, 80 and 81 from empty build folders, the cause of the over-full strap gaps
==================================================================================

Run 67 (runs/18) met setup and hold in the sign-off but started from run 66's
build folder up to the route. Run 73 is the flow of 2679189 from a fresh clone
with an empty build folder, on a machine of its own. Beside it, probes 75, 76 and
78 look for the reason why the ECO round's incremental global route fills strap
gaps past their tracks (design review 71), and trials 74, 77 and 79 try a fix for
that and for run 67's one SRAM pin over slew (design review 72). 2324a9a takes
trials 74 and 77 into the flow; runs 80 and 81 build it from empty build folders.

Run 73: 2679189 from an empty build folder
------------------------------------------

``git clone`` of 2679189 into a new folder, ``build`` linked to a new, empty folder,
then ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from 00:19 and ``make
handoff``.

.. list-table:: Run 73's stages
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis to first route
     - 00:19 to about 00:41; detailed route 9.3 min, 9 rounds to 0 markers;
       antenna round (21 nets) 3.1 min, 0 markers; 1 antenna net left for the
       ECO round
   * - ECO pass 1
     - repair 3.9 min; route 12.4 min, 8 rounds, 0 markers (12,926, 2,014,
       1,450, 55, 7, 4, 4, 0, as run 67); antenna round 4.1 min, 0 markers;
       taken
   * - ECO pass 2
     - repair 0.4 min, 23 SRAM pin buffers (as run 67); route 12.9 min, 25
       rounds, 0 markers (run 67: 28 rounds); antenna round 2.8 min; taken

Run 67's first pass and run 73's have the same marker count in every round.
runs/18 gives run 67's second pass 28 rounds, where run 73's log has 25 in its
route and 2 in its antenna round; since the sign-off reads the same figures to
the last digit, the two counts were likely taken differently, but run 67's log
is not at hand to show it.

``make finish`` wrote the sealed, filled GDS at 01:25; ``signoff run`` ended at
02:17 (DRC last, 3,084 s), the project's own checks at 02:28 and ``make handoff``
at 02:31: 2 h 12 min from the clone.

.. code-block:: text

   OPEN  electrical   41 of 46 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst
         u_core.u_restorer.u_rst_tmpl3.u_macro/A_BIST_DIN[18] 0.6721 ns (at most 0.5952)
         (the same pin in shift, capture, bist and tap, each under its pending row)
   OPEN  slack        95 of 105 items passed
         fail output_setup/func/slow_1p08V_125C: -2.5689 ns (at least 0), u_core.u_tap.tdo$_DFFE_NN0P_/Q to tdo
         fail output_setup/func/typ_1p20V_25C: -0.4752 ns (at least 0), u_core.u_tap.tdo_enable$_DFF_NN0_/Q to tdo
         (tdo the same in every mode, each under its pending row)
   SIGNOFF OPEN casarca (not signed off): 27 passed; open: slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, equiv, crossings,
antenna, placement, bench (18 of 18), coverage, routing, grid, parasitics,
corners, power, ir, constrained, exceptions, clocks, sdc, macros, lvs, gatesim
(24 of 24), rtl, mutants (survivors 19 and 104 as before), drc (3 of 3) and goals.
``--record`` wrote runs/signoff.csv with the same 17 figures as run 67's.

.. list-table:: Run 73, sign-off timing reports (worst path per mode, tdo left out)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typical
     - Hold, fast
   * - func, bist, tap
     - +0.0737 ns (``u_parser.lk_req_signature[5]``)
     - +0.4779 ns (``sw_txd[0]``)
     - +0.0462 ns (compare template 2 macro)
   * - capture
     - +0.0737 ns
     - +0.9098 ns (``sw_txd[4]``)
     - +0.0497 ns
   * - shift
     - +2.1455 ns (``rd_txd[3]``)
     - +2.8856 ns
     - +0.0497 ns (``u_rst_tmpl1.read_data[28]``)

These are run 67's figures to the last digit. The project's own checks:
``XCHECK PASS``; ``SCAN PASS: 8 chains, 1854 shifts``; ``BIST PASS`` with good
macros (2,872 core cycles), with the compare template 2 macro faulted (fail map
008) and with the restorer state macro faulted (fail map 200);
``check_targets: every target passes`` (52.16% routed utilization, 1.299 aspect
ratio); ``layout_targets: every target passes`` (hold buffers 2.16%, scan wire
4.78%, clk_core insertion 2.297 ns and skew 0.391 ns, BIST static drop 1.28% on
VDD and 0.84% on VSS, estimates from set activities). ``make handoff``:
``HANDOFF PASS: every view in build/casarca/handoff reads back``.

Run 73 is thus the flow of 2679189 from an empty build folder ending in SIGNOFF
OPEN, with the two open checks under the two rows of signoff/pending (tdo, the
plan's listed miss, and the one SRAM pin), and every own script and the hand-off
passing.

Probe 75: the incremental global route from disk counts no usage
----------------------------------------------------------------

``runs/probes/probe75_gap_usage.tcl`` loads run 73's ``grt.odb`` (the guides that
the first route followed), sets the ECO round's layer range, adjustments and
strap blockages by evaluating those lines of ``flow/eco.tcl``, and prints the
global router's usage table three times, at 4 threads:

.. list-table:: Global router usage tables (gcell edges)
   :header-rows: 1

   * - Read
     - Metal2 demand
     - TopMetal1 demand
     - Total demand
     - Wire length
   * - (a) ``global_route -start_incremental`` on the loaded database, one register
       moved by 10 um, ``-end_incremental``
     - 27
     - 0
     - 44
     - 482 um
   * - (b) ``global_route`` from scratch in the same session
     - 115,798
     - 835
     - 443,824
     - 4,391,949 um
   * - (c) the same move and incremental route after (b)
     - 115,800
     - 835
     - 443,829
     - 4,392,000 um

Started on a database read from disk, the incremental route counts none of the
loaded guides as usage (it does hand them back to ``write_guides``, probe 76): the
nets that it routes again see every other net's tracks as free. After a route
in the same session (c) it counts them. The ECO round starts from disk, so its
repair's changed nets were routed over an empty grid; over a macro stack, where
TopMetal1 is the only vertical layer, this accounts for a 7-track strap gap
getting 8 or 9 guides (probe 70, probe 78 below), and a congestion report cannot name what the
router does not count. The first tries, a routing congestion map
(``gui::dump_heatmap``), held no data without the GUI; an incremental route with
no net changed printed 0 from disk and (b)'s table again after (b), which tells
nothing, so the register move was added.

Route (b) put far less on TopMetal1 (835 edges) than the flow's global route of
the same placement (7,028, run 73's ``grt.log``): the session had the round's
settings, not ``flow/global_route.tcl``'s, and this was not followed further.

Probe 76: ``read_guides`` does not give the usage either
--------------------------------------------------------

``runs/probes/probe76_read_guides.tcl`` writes the loaded guides of run 73's
``grt.odb`` to a file in one session (19.7 MB), and in a second reads them with
``read_guides`` before an incremental route. Its first form changed no net and
printed demand 0 on every layer, which (as probe 75 shows) tells nothing; with
the register move of probe 75 added, the table read Metal2 27, TopMetal1 0 and
a total of 44 gcell edges, as from disk without the file, while the router's
total wire length (4,279,399 um) shows that it did hold the routes. The router
also warns that guides read so give no parasitics. So ``read_guides`` gives the
incremental route the routes but not their usage.

Probes 75 and 76 evaluate the strap blockage lines of 2679189's ``flow/eco.tcl``
and stop with an error on a later one, which no longer widens the blockages.

Probe 78: over-full gaps on any database
----------------------------------------

``runs/probes/probe78_gap_count.tcl`` runs probe 70's own count (read from that
file) on a database's guides with no repair. Run 73's ``route.odb``: 0 of 204 gaps
over their tracks. Run 73's ``eco.odb`` (after the first pass): 6 of 204, the x =
1,185.6 to 1,213.4 um gap over the compare state and template 1 to 3 macros (8
guides each) and the x = 1,147.8 to 1,175.6 um gap over the restorer template 2 (8)
and template 3 (9) macros.

Trial 77: the first route's tracks held in the gaps
---------------------------------------------------

``runs/probes/trial77_gap_reservations.patch`` (against 2679189): before the
round's incremental route, every strap gap over a macro gets a TopMetal1 blockage
over as many of its free tracks, from its west side, as the first route's
guides cross it at the macro's mid-height; the blockages come off with the
strap blockages before the detailed route. The strap blockages are no longer
widened (a08797e), since the reservations count against the tracks that the
first route saw (7 per 27.8 um gap; with the widening the gaps showed 5 free, and
several of them were full already). On run 73's route it made 128 blockages over
341 tracks (up to 6 of 7 in one gap). Pass 1 at 7 threads: repair 5.1 min, route
17.1 min, 14 rounds to 0 markers, antenna round 0 markers, taken.

Probe 78 on its ``eco.odb``: 2 of 204 gaps over (the x = 1,185.6 to 1,213.4 um gap
over the compare template 2 and 3 macros, 8 guides in 7 tracks, the same 8 nets
as run 66's), against 6 in run 73's first pass. The reservations count every net
that crossed a gap, also those that the repair then routes again, and how the
router's gcells (7.2 um) round a blockage's edge against the 3.28 um track pitch
was not read; either may leave the last gap over.

Own read (``runs/probes/timing_read.tcl``, func mode, kit extraction with the
sign-off's spread) after the first pass: clk_core setup +0.098 ns against +0.086 ns
for run 73's first pass, clk_core hold -0.013 ns against +0.001 ns (both on
scan data pins, which the second pass repairs).

Trial 74: drivers of buffered SRAM nets sized up
------------------------------------------------

``runs/probes/trial74_buffered_net_drivers.patch`` (against 2679189): after the
macro pin round has buffered SRAM input pins, the driver of each net that lost
pins to it is sized up to at least the buffer's strength (buf_4), where it is not
don't-touch; no buffer is added. Second pass at 7 threads on run 73's
``eco.odb``: the same 23 SRAM pin buffers as run 73's own second pass, 12 drivers
sized (9 buf_1, one buf_2, two inv_1; ``fanout15149``, the buf_1 on A_BIST_DIN[18],
among them), route 17.9 min, 16 rounds to 0 markers, antenna round 0 markers.

.. list-table:: Own reads of the second pass (``timing_read.tcl``, func)
   :header-rows: 1

   * - Database
     - clk_core setup, slow
     - clk_core hold, fast
     - SRAM pins over the macro's slew limit
   * - run 73's ``eco2.odb``
     - +0.074 ns
     - +0.046 ns
     - 1: restorer template 3 A_BIST_DIN[18], 0.672 ns
   * - trial 74's ``eco2.odb``
     - +0.064 ns
     - +0.049 ns
     - 0

The read of run 73's ``eco2.odb`` gives the sign-off's own figures for the pin
(0.6721 ns) and run 67's sign-off setup and hold (+0.0737 and +0.0462 ns) to the picosecond, so it stands in for
the sign-off here; trial 74's database had no sign-off run.

Trial 79, both patches on trial 77's first pass, was started at 01:56 as a
second pass at 7 threads and stopped in the second round of its route at 02:02
to give the cores to run 80 (below), which runs both changes from an empty
build folder.

Run 80: 2324a9a from an empty build folder
------------------------------------------

2324a9a puts trial 77's gap reservations (without the widened strap blockages)
and trial 74's driver sizing into ``flow/eco.tcl``, and makes the walk over
TopMetal1 supply wires one procedure in ``flow/setup.tcl``
(``topmetal1_supply_boxes``), which the strap blockages and the reservations
share. Fresh clone, empty build folder, ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` from 02:03, then ``make handoff``.

.. list-table:: Run 80's stages
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis to first route
     - global route as run 73 (4,204,569 um, the same usage table); detailed
       route 11.6 min, 12 rounds to 0 markers (13,023, 2,039, 1,445, 27, ...),
       against run 73's 9 rounds (12,965, 2,047, ...); antenna round 3.1 min,
       0 markers
   * - ECO pass 1
     - 128 gap reservations over 341 tracks (as trial 77); 82 SRAM pin
       buffers, 18 drivers of buffered nets sized up, one repeater; repair 5.0
       min; route 11.5 min, 12 rounds to 0 markers; antenna round 3.1 min, 0
       markers; taken
   * - ECO pass 2
     - 125 reservations over 367 tracks; 9 SRAM pin buffers (run 73: 23), 3
       drivers sized up; repair 0.4 min; route 8.8 min, 8 rounds to 0 markers;
       antenna round 3.1 min, 0 markers; taken

The first route is not the same as run 73's although synthesis, the global
route's totals and every stage script but ``flow/setup.tcl`` (whose change only
moves the strap walk into a procedure) are; the cause was not traced. Run 81
(below), the same flow again, repeated run 80's first route round for round.

Probe 78 on run 80's ``eco.odb``: 2 of 204 gaps over their tracks, the compare
template 2 and 3 gap with the same 8 nets as in trial 77 and run 66 (run 73: 6).
The router's 2D stage sums the capacity of every layer over a gcell and the
layer assignment then has TopMetal1 alone over a macro; whether that or the
reservations' rounding to gcells leaves this gap over was not read.

The GDS was written at 03:08. The sign-off:

.. code-block:: text

   FAIL  electrical   46 of 47 items passed
         fail pending/*: nothing fails under the pending row casarca:electrical: remove the row
   OPEN  slack        95 of 105 items passed
         (tdo alone, -2.5689 ns slow and -0.4752 ns typical in every mode, under its pending row)

Every slew and capacitance item passed: no SRAM pin over the macro's limit and no
net over 500 fF. The electrical check failed only because signoff/pending still
held the row for run 73's pin; 27b7820 removes it, and run 81 runs with that
pending file.

.. list-table:: Run 80, sign-off timing reports (worst path per mode, tdo left out)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typical
     - Hold, fast
   * - func, bist, tap
     - +0.0265 ns (``u_parser.lk_req_check[4]``)
     - +0.4606 ns (``sw_txd[0]``)
     - +0.0395 ns (restorer template 1 macro)
   * - capture
     - +0.0265 ns
     - +0.8885 ns (``sw_txd[4]``)
     - +0.0438 ns (``u_lookup.bypass_word[34]``)
   * - shift
     - +2.1606 ns (``sw_txd[0]``)
     - +2.9006 ns (``rd_txd[3]``)
     - +0.0438 ns

The own read of run 80's ``eco2.odb`` had given +0.026 ns setup, +0.040 ns hold and
no pin over a limit. Setup is 47 ps closer to its limit than in run 73, hold 7 ps;
both are met.

Every other check passed, DRC last at 04:02 (3,236 s). Own checks: ``XCHECK
PASS``; ``SCAN PASS: 8 chains, 1854 shifts``; ``BIST PASS`` (good macros 2,872
core cycles; compare template 2 faulted, fail map 008; restorer state faulted,
fail map 200); ``check_targets: every target passes`` (52.16%, 1.299);
``layout_targets: every target passes`` (hold buffers 2.16%, 1,289 cells; scan wire
4.77%; clk_core insertion 2.297 ns and skew 0.391 ns; BIST static drop 1.28% on VDD
and 0.84% on VSS, estimates). The make ended with status 2 (the sign-off's FAIL);
``make handoff``: ``HANDOFF PASS``. The routed picture (``runs/casarca_route.png``)
is run 80's, from ``make snapshot`` in its clone.

Run 81: 27b7820 from an empty build folder
------------------------------------------

27b7820 is 2324a9a with the electrical row taken out of signoff/pending (the
flow is the same). Fresh clone, empty build folder, ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` from 03:12, then ``make handoff``; run 80's sign-off was
still running beside it for its first hour. The first route, both ECO passes and
their antenna rounds have run 80's marker count in every round, the GDS has run
80's size to the byte (182,630,696, written at 04:15), and the sign-off timing
reports give run 80's worst paths in every mode and corner (table above).

.. code-block:: text

   OPEN  slack        (tdo alone, -2.5689 ns slow and -0.4752 ns typical in every mode, under its pending row)
   PASS  electrical
   PASS  drc          3 of 3 items passed, 3515 s
   SIGNOFF OPEN casarca (not signed off): 28 passed; open: slack; not applicable:
   frozen, rebuilt, levels, faults, record

Every check but slack passed. Own checks: ``XCHECK PASS``; ``SCAN PASS: 8 chains,
1854 shifts``; ``BIST PASS`` (good macros 2,872 core cycles; compare template 2
faulted, fail map 008; restorer state faulted, fail map 200); ``check_targets:
every target passes`` (52.16%, 1.299); ``layout_targets: every target passes``
(hold buffers 2.16%, 1,289 cells; scan wire 4.77%; clk_core insertion 2.297 ns and
skew 0.391 ns; BIST static drop 1.28% on VDD and 0.84% on VSS, estimates). ``--record`` renewed runs/signoff.csv (cell area
977,996 um2, hold slack +0.0395 ns, power 138.911 mW, routed wire 3.123 m; setup
slack -2.569 ns is tdo's). The make ended with status 0 at 05:22; ``make
handoff`` at 05:26: ``HANDOFF PASS: every view in build/casarca/handoff reads back``.

Run 81 is the flow of main from a fresh clone with an empty build folder ending
in SIGNOFF OPEN, with the one open check, tdo, under the one row of
signoff/pending, the plan's listed miss.

What this leaves
----------------

- tdo, the plan's listed miss: -2.569 ns slow, -0.475 ns typical (signoff/pending).
- One strap gap over the compare template 2 and 3 macros still holds 8 guides
  for 7 tracks after the repair (probe 78 on run 80); the routes converged
  anyway (runs 80 and 81: 12 and 8 rounds). Why the reservations leave it was
  not read (design review 71).
- Run 80's first route is not run 73's although only a procedure moved in
  ``flow/setup.tcl``; not traced.
- Trial 79 (both patches on trial 77's first pass) was stopped; runs 80 and 81
  stand for it.
- Probes 75 and 76 repeat a few lines of session set-up, as records.

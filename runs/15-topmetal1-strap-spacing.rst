TopMetal1 strap spacing in the global route (trials 47 and 48, run 48)
=======================================================================

Trial 46 (runs/14) was the flow's own first route with TopMetal1 tracks at the
layer's width plus spacing (3.28 um) and the whole layer open to the global router;
it stood at 133 markers after eight detailed rounds, and 7ed2b4d took the tracks out
again. This pass reads where those markers sit, finds their cause in the global
router's capacity, fixes it, and builds the chip from an empty build folder with the
fix. The probe scripts named here are in ``runs/probes/``.

Trial 47: where trial 46's markers sit
--------------------------------------

``runs/probes/trial47_markers.tcl`` routed trial 46's global-routed database again
(8 threads, six rounds) and wrote the marker report. The rounds repeat trial 46's to
the count (13,371, 2,033, 1,470, 186, 158, 137), so the run is deterministic. Of the
137 markers left:

.. list-table:: Trial 47, markers after six rounds
   :header-rows: 1

   * - Layer
     - Short
     - Spacing
   * - TopMetal1
     - 70
     - 21
   * - Metal4
     - 23
     - 8
   * - Metal5
     - 9
     - 5
   * - Metal2
     - 0
     - 1

Every one of them lies in one column, x = 1,080 to 1,280 um, across the compare
template 3 and 2 macros (y = 1,620 to 1,880 um) and at the macro edges at y = 1,230,
1,728 to 1,742 and 2,253 to 2,261 um. The TopMetal1 shorts are signal wires of two
nets laid on the same track: net4161 to net4175 (repair fan-out nets that feed the
macro input buffers under the compare state macro), net13600, net13620, net13597,
net13013 (BIST address and write enable of the compare state and template macros),
net654, net1945 (read and write enable) and net1953, all of which run from the logic
near
y = 1,500 to 1,600 um up to the channel under the compare state macro (y = 1,960 to
1,990 um), crossing two macros near x = 1,160 um. The TopMetal1 spacing markers
are the same nets on the tracks next to a supply strap: the track at x = 1,149.64 um
leaves 1.02 um to the VSS strap edge at 1,147.80 um and the track at 1,136.52 um
leaves 0.46 um to the strap at 1,137.80 um, where the layer's spacing is 1.64 um.
The Metal4 and Metal5 markers are the same nets where they come down at the macro
edges.

Cause. The straps are 10 um wide at a 37.8 um pitch (``runs/probes/topmetal1_straps.tcl``
on trial 46's floorplan). Between two straps, 27.8 um, a wire on a 3.28 um track
keeps the spacing only if its centre lies 2.46 um (spacing plus half a width) or
more from either strap edge, which leaves 22.88 um, or about 7 tracks. The global
router takes from a layer's capacity only the tracks that a supply shape covers, so
it counted about 8.5 tracks in each gap, 21% more than the detailed router can use,
and where many nets cross the stacks in one place it filled the gap beyond what
can be routed.

Fix (a9e97bc). For the global routes only, every TopMetal1 supply shape in the core
gets a blockage that widens it by spacing plus half a width across its length
(``strap_spacing_blockages`` in ``flow/setup.tcl``); the blockages are removed
before the detailed route, which keeps the spacing by itself. The first route and
the ECO round both use it, with the 3.28 um tracks of 3596d32 and no adjustment on
TopMetal1.

Probe 48: the router's capacity with the blockages
--------------------------------------------------

``runs/probes/probe48_strap_blockages.tcl`` on trial 46's tree database: 47
blockages, TopMetal1 resources 120,700 against 144,540 without them (16.5% fewer;
the arithmetic above gives 17.7%), no overflow, TopMetal1 demand 6,883 gcells before
repair, and no TopMetal1 blockage left in the database afterwards.

Run 48: a9e97bc from an empty build folder
------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone of a9e97bc
with an empty build folder.

- Global route: TopMetal1 resources 120,700, demand 7,369, no overflow on any
  layer; 104 antenna nets on the global routes, 42 after their diodes; setup after
  the repair at global route -0.066 ns (TNS -0.429 ns), hold 0.036 ns (estimates
  from the global routes with the platform's wire model).
- Detailed route: 12,742, 1,863, 1,425, 3, 1, 1, 0 markers (14.5 minutes; trial
  46 stood at 133 after eight rounds), TopMetal1 wire 63,583 um (run 40's first
  route 48,644 um). 14 antenna nets after it, one after the antenna round (4.8
  minutes).
- First route, extracted (``runs/probes/timing_read.tcl``, the sign-off's
  capacitance spread): setup -1.426 ns (``u_restorer.emit_data[2]``; run 40's
  first route read -1.569 ns), TNS -100.3 ns; hold +0.011 ns. The worst path runs
  through repair fan-out buffers (buf_1 and buf_2) on 0.21 to 0.34 pF nets with
  1.1 to 1.7 ns edges, which the global-route estimate had put near zero slack.
- ECO round: repair as in run 40 (215 pins over a limit after 82 sizings, 56 SRAM
  pin buffers, 11 clock-slew buffers, 34 leaf buffers, 23 hold buffers, 3 endpoint
  delay cells; 6.1 minutes), route 22.3 minutes to 0 markers, 73 antenna nets,
  antenna rounds 20.7 and 11.5 minutes to 0 nets, but 2 TopMetal1 shorts
  (``net4160``/``net13148`` and ``net1957``/``net652``, both across the compare
  template 1 macro's top edge at y = 2,255.8 to 2,262.1 um, x = 1,152 and 1,198
  um) that three marker reroutes of those four nets left in place. ``eco: round not
  taken``, so the first route would have gone on to the GDS with its one antenna
  net. The run was stopped during the fill step; no sign-off was run on it.

Trial 51 and 51b: the ECO round's last markers
----------------------------------------------

On run 48's rejected ECO database (``eco_rejected.odb``), every signal net with
a wire within 15 um of either marker lost its wires and the router ran again
(8 threads). Trial 51 (``runs/probes/trial51_marker_reach.tcl``, whose segment
test also joined a path's first point to the previous path's last, so it took in
more nets): 130 nets, 572 markers falling to 0, one antenna net. Trial 51b (the
procedure committed in 2e61876, ``nets_near`` in ``flow/eco.tcl``): 82 nets, 203,
23, 31, 20, 0 markers and no antenna net. Commit 2e61876 makes every marker
reroute of the ECO round take these neighbours.

Trial 49: the ECO round's view of the nets it changes (stopped)
---------------------------------------------------------------

A net that the ECO round creates, or whose pins it changes, loses its extracted
wires, and the timer then sees its pins alone. On run 40's ECO database with the
round's own extraction, the three compare state SRAM pins behind endpoint delay
cells read 0.06 ns of slew and -0.058 ns of setup at A_DIN[55] where the sign-off
read 0.715 ns and -1.124 ns, and the BIST scan inputs behind the clock-slew
buffers read +0.12 to +0.28 ns of hold where the sign-off read -0.019 ns. Each
such net was given a pi model per corner from the rectilinear spanning tree of its
pins (platform wire values, the sign-off's capacitance spread) and an Elmore delay
to each load. That moved A_DIN[55] to 0.497 ns of slew and -0.398 ns of setup, and
the scan inputs to +0.05 to +0.19 ns: most of the gap at the SRAM pins closes, less
than half of it at the scan inputs. There the sign-off's capture clock arrives
0.156 ns later than in the view because the two split clock nets
(``clkbuf_3_2_1_clk_core_regs``, ``clkbuf_3_2_0_u_core.u_bist.gated_clock``)
carry 0.21 and 0.19 pF after routing, two to three times the spanning-tree figure,
going round the macros. Trial 49 ran the ECO round with that model and a second
repair pass after legalization on run 48's first route (6 threads); its view after
repair read -0.499 ns of setup and +0.050 ns of hold. It was stopped during its
route to give its cores to trial 50, so it has no routed result. The model is not
in the flow.

Calibrated wire model for the global routes
-------------------------------------------

The global-route estimate read -0.066 ns where extraction of the same netlist read
-1.426 ns. ``scripts/rc_layers.tcl`` extracted run 48's first route with the
kit's rules and wrote each routed net's length on every layer and its via count;
``scripts/rc_fit.py`` fitted capacitance and resistance per um for each layer (and
resistance per via) over the 44,245 routed signal nets:

.. list-table:: Fitted wire values against the platform's (run 48's first route)
   :header-rows: 1

   * - Layer
     - C fitted, fF/um
     - C platform, fF/um
     - R fitted, ohm/um
     - R platform, ohm/um
   * - Metal2
     - 0.134
     - 0.169
     - 0.438
     - 2.535
   * - Metal3
     - 0.155
     - 0.183
     - 0.442
     - 1.543
   * - Metal4
     - 0.144
     - 0.166
     - 0.435
     - 0.631
   * - Metal5
     - 0.196
     - 0.086
     - 0.440
     - 0.684
   * - TopMetal1
     - 0.151
     - (not set)
     - 0.011
     - (not set)

Vias fit at 20 ohm (Via1 to Via4) and 3.8 ohm (TopVia1), against the platform's 2
and 0.4 ohm. Metal5, the one horizontal layer across the macro stacks, carries 2.3
times the platform's capacitance, which is why the long nets hid from the global
route: with the platform's values the extraction read 1.45 times the estimate on
nets above 0.2 pF and 0.59 times on nets under 10 fF; with the fitted values at
the sign-off's spread, 1.05 and 0.72 times (``estimate_parasitics
-global_routing`` on run 48's global-route database against its extraction). The
estimated setup on that database moved from -0.066 ns to -1.292 ns, against the
-1.426 ns that extraction read after detailed routing.

``flow/rc.tcl`` (generated, with its generator's figures in its header) sources
the platform's model, keeps its wire values for placement and the tree, and sets
the fitted layer and via values per corner with the sign-off's spread (slow 1.12,
fast 0.88).

Trial 50: the global route and first route with the fitted values
------------------------------------------------------------------

``flow/global_route.tcl`` and ``flow/route.tcl`` of a9e97bc with the fitted model
(``flow/rc.tcl`` as committed in e9cf242, whose values f91c890 keeps) on run 48's
tree database, 4 and 6 threads. Repair at global
route: 322 buffers on 259 nets and 117 cells resized by design repair (+0.3%
area), 30 buffers and 118 sizings by setup repair (-0.283 ns after it), 23 hold
buffers; 4.0 minutes (run 48: 1.9). After the antenna diodes (70 diodes, 105
jumpers on 78 nets) the estimate read -0.467 ns setup (TNS -7.06 ns) and +0.032 ns
hold. Detailed route: 12,998, 2,032, ... 0 markers; TopMetal1 62,335 um; one
antenna net after the antenna round, as in run 48.

Run 49: 2e61876, the ECO round with the wider marker reroute
-------------------------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone of 2e61876
whose build folder was a copy of run 48's (every stage up to the route has the
same content, so the clone went on from the ECO round). The round repeated run
48's step for step up to its marker reroutes (repair 8.7 minutes, route 27.8,
antenna rounds 25.3 and 13.3 minutes to 0 nets, the same 2 TopMetal1 shorts). The
three marker reroutes took 82, 81 and 81 nets and 15.4, 10.9 and 13.4 minutes,
and each ended where it began: 396 markers falling to 2 in the first, then 2, and
3 after the third (the same two shorts and a TopMetal1 spacing marker of
``net4166`` to a blockage at x = 1,285 um, y = 1,842 to 1,853 um). Trial 51b had
rerouted the same nets from the database saved after run 48's third reroute and
reached 0, so the result depends on the wires around the nets, and the reroute is
no fix. ``eco: round not taken``.

The make then went on to the sign-off without a new GDS: the rejected round copies
``route.odb`` to ``eco.odb`` with its old date, and the copied build folder held
run 48's GDS from its stopped fill step, which make took as newer. The sign-off was
stopped at once; no figure of it is used. Commit 700f55c dates the copy.

Trial 50, continued: the ECO round on the calibrated first route
-----------------------------------------------------------------

``flow/eco.tcl`` of 2e61876 on trial 50's first route (6 threads). Other thread
counts than the flow's 8 give other routes, so trial 50 is not a build of any one
commit. Its extraction
read -0.653 ns (TNS -17.41 ns, flow constraints) and +0.003 ns of hold, against
run 48's -1.426 ns (TNS -100.27 ns). Repair: 108 pins over a limit after 23
sizings (run 48: 215 after 82), 70 SRAM pin buffers, 13 clock-slew buffers, 34
leaf buffers, 22 hold buffers (one taken out), 2 endpoint delay cells. Route 23.6
minutes, 83 antenna nets, antenna rounds 40.0 and 32.1 minutes, then ``eco route:
0 violations (first route 0), 0 antenna nets, every net routed``: the round was
taken.

.. list-table:: Trial 50 after its ECO round (``runs/probes/timing_read.tcl``, func), against run 40's sign-off
   :header-rows: 1

   * - Check
     - Trial 50 (own read)
     - Run 40 (sign-off)
   * - setup, slow, clk_core
     - -1.085 ns (``u_lookup.result_gen_fifo[0][2]``)
     - -1.124 ns
   * - hold, fast, clk_core
     - +0.005 ns
     - -0.019 ns (5 scan inputs, in every mode)
   * - SRAM input pins over 0.595 ns
     - 12, up to 0.759 ns (BIST address, read and write enables, two restorer
       address pins)
     - 5, up to 0.715 ns

The read is the project's own (the kit's extraction with the sign-off's
capacitance spread, func mode only), not the sign-off. The calibrated model
gained 0.77 ns at the first route, and the ECO round's second route, built from a
new global route, gave most of it back (-0.653 to -1.085 ns), as in runs 32 and 40
(design review 60).

The ECO round routed against the strap blockages
------------------------------------------------

Run 49's third marker was a TopMetal1 spacing marker between ``net4166`` and an
obstruction whose edge lies at x = 1,286.54 um, 2.46 um (spacing plus half a
width) from the VSS strap edge at 1,289.00 um: the edge of a strap spacing
blockage. Run 49's rejected database, run 48's route and trial 50's ECO database
hold no TopMetal1 obstruction (read with OpenROAD), and the round's log shows the
47 blockages removed before its detailed route. In the ECO round, though, the
blockages were made before the repair and were still in place when the route step
ran ``pin_access``, and the detailed router routes against the design that pin
access read. So the round's routes kept off the 2.46 um beside every strap, about
a sixth of TopMetal1's tracks, and its last markers were TopMetal1 shorts beside straps.
The first route is not affected: its pin access runs before the blockages, and its
detailed route is a session of its own on the saved database.

Commit 123db13 takes the blockages off before pin access and puts them back for the
global route alone. Trial 52 ran that ECO round on run 48's first route at the
flow's 8 threads: its first start ended in a segmentation fault 3.5 minutes in,
during the repair's useful-skew round (runs 48 and 49 passed that step with the
same code, so the crash is not repeatable from the inputs alone), and its second
start passed that point but had not finished its route when this pass ended. The
fix has no routed result yet.

What this pass leaves
---------------------

- Main's flow (a9e97bc to 123db13) has not been through a sign-off run. Its first
  route converges with the 3.28 um TopMetal1 tracks (run 48, trial 50), but the
  ECO round was not taken in runs 48 and 49 (two TopMetal1 shorts at the compare
  template 1 macro's top edge) and was taken in trial 50 on the calibrated
  netlist. Run 40 (f358858, release 1.1's figures) stays the last sign-off.
- The ECO round's second route loses what the first route gains; a round that
  keeps the first route's wires is the open item (design review 60).

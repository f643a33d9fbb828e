ECO round: its view against its own route (probes on run 32, trial 38)
======================================================================

Release run 32 (runs/12) left hold, slew and capacitance misses that the ECO
round's own view had not seen. This record compares that view with the routed
result on run 32's databases, gives the causes found, the flow change made from
them (commit cb311a2) and trial 38, which runs that change on run 32's routed
database. Every probe here ran OpenROAD on copies of run 32's ``route.odb`` and
``eco.odb`` with the round's extraction (the kit's rules, capacitance scaled by
1.12 at the slow corner and 0.88 at the fast one). On run 32's ``eco.odb`` that
extraction reads the sign-off's hold figure exactly (-0.0185 ns at
``u_rst_tmpl1.read_data[33]``/SCD).

The round's view and the route
------------------------------

The view is the round's repair repeated on run 32's ``route.odb`` (8 threads, the
same cells and names as run 32), read after the repair; the route is run 32's
``eco.odb``.

Hold behind the new clock buffers. Of the 170 data and scan inputs of registers
behind the round's new clock nets:

- behind the 29 useful-skew buffers (on leaf nets) the route read hold within
  0.068 ns of the view, median about 0;
- behind the 13 clock-slew buffers the route read up to 0.298 ns less. These
  buffers take registers off branch nets of the tree (``clknet_8_*``,
  ``clknet_3_*``), and a net that the resizer splits loses its extracted wires, so
  the view reads the branch and the registers behind it early. Four of the five
  sign-off misses are there: ``u_rst_tmpl1.read_data[33]``/SCD 0.280 ns in the
  view, -0.019 ns routed; ``u_bist`` ``read_stage1``, ``read_stage2`` and
  ``wait_count[1]``/SCD 0.216 to 0.223 ns in the view, -0.011 to -0.014 ns routed.
  None of them was under the round's targets (0.05 ns, 0.1 ns behind new clock
  buffers), so none got a delay cell.
- The fifth, ``u_bist.bist_running``/SCD at -0.008 ns, is on a gated-clock net that
  the round did not split; its view figure was not read.

Scan inputs over all (fast corner): the view before the repair had 0 below zero,
3 under 0.05 ns and 42 from 0.05 to 0.1 ns; the route had 5, 4 and 51.

Slew at the SRAM pins. The compare state macro's ``A_BIST_ADDR[1]`` and
``A_BIST_WEN`` read 0.412 and 0.421 ns in the view, under the 0.45 ns limit of the
round's macro pin buffers, and 0.631 and 0.629 ns routed (0.595 ns allowed): the
second route added 0.22 ns. In the view before any sizing, 78 SRAM input pins were
over 0.45 ns, 122 over 0.40 ns, 190 over 0.37 ns and 246 over 0.35 ns. The round
also chose its macro pins one by one while it inserted buffers, so a pin read after
a buffer on its own net read that net without wires.

Capacitance. ``fanout85`` (a ``buf_16``, the strongest size) drives 8 loads: four
within 210 um of it at the compare stack's north end, and three groups 950 to
1,310 um south; 525.3 fF at the sign-off. ``fanout2003`` (``buf_16``) 512.8 fF. Sizing
cannot lower a net's own load.

Antennas. Run 32's first global route found 96 antenna nets, its repair on the
global routes left 25, and its detailed route 25. The ECO round's own route has no
repair on the global routes: 84 nets in run 32 and 94 in trial 37, whose first
antenna reroute did not converge (runs/12).

A fault in the round found by these probes: ``limit_violators`` ran its report
inside ``with_output_to_variable``, which evaluates the body in a scope of its own
and swallows its errors. With a check list passed in a variable the report failed
silently and the procedure read no violators (``size_for_limits round 1: 0 pins``
on a probe that passed one). Once the heavy-net split, its only caller with a list, was taken out again (8339c60), the procedure went back to its fixed body, which names no variable and was not affected.

The change (commit cb311a2, flow/eco.tcl)
-----------------------------------------

- Diodes on the global routes, before fill and the detailed route, as at the first
  global route (``repair_antennas -iterations 1 -ratio_margin 20``).
- Macro pins: every pin is chosen before the first buffer, and the limit is
  0.37 ns (the macro's 0.595 ns less run 32's 0.22 ns).
- Heavy nets: a net still over the capacitance limit after sizing, whose driver is
  a standard cell and not a clock buffer, hands its loads beyond half the farthest
  load's distance to one ``buf_8`` at their centre.
- Hold targets: 0.35 ns (the margin plus run 32's 0.30 ns) on the data and scan
  inputs behind the clock-slew buffers, 0.1 ns behind the useful-skew buffers as
  before, and 0.1 ns on every scan input.

These targets rest on one run's scatter between the view and the route, and the
fifth hold miss's cause is not read.

Trial 38
--------

The whole ECO round of cb311a2 on a copy of run 32's ``route.odb``, 8 threads (the
release's thread count, so it stands for the ECO stage of a fresh-clone release of
cb311a2, whose earlier stages are unchanged since run 32). Its repair (6.8
minutes): 88 drivers sized, 4 heavy nets split (``net85`` 3 of 8 loads, ``net2003``
4 of 6, ``net1081`` and ``net2183``), 189 macro pin buffers (run 32: 57), 13
clock-slew and 29 useful-skew buffers, 34 hold buffers of which 2 were taken out,
70 endpoint delay cells (run 32: 5), of which the check after the shift-mode round
took 2 out again.

Its route: pin access and global route, diodes on the global routes (109 antenna
nets found, 36 left), detailed route to 0 markers in 7 rounds (20.1 minutes), 38
antenna nets, then two antenna rounds (38 to 3 in 8.1 minutes, 3 to 0 in 6.4
minutes), each ending at 0 markers: ``eco route: 0 violations (first route 0), 0
antenna nets, every net routed``, so the round was taken. The antenna reroute
converged, where trial 37's had not.

Its timing, read on its routed database with the round's own extraction and spread
(func mode, the reading that gives run 32's sign-off figures on run 32's database;
the sign-off itself was not run):

- setup -1.644 ns at the slow corner, TNS -79.33 ns, on the lookup's result FIFO
  (run 32: -1.124 ns, TNS -22.39 ns); the compare state macro's A_DIN[55] -0.981 ns;
- recovery -0.047 ns on ``core_ready`` and four lookup registers (run 32: met);
- hold -0.070 ns at the fast corner on 11 write data pins of the restorer template
  1 macro, TNS -0.634 ns (run 32: -0.019 ns on 5 scan inputs); no scan input misses;
- 11 SRAM input pins over 0.595 ns, worst the compare template 3 macro's A_MEN at
  0.806 ns (run 32: 5 pins, 0.715 ns); no register clock pin over 0.15 ns;
- capacitance: the split nets read 606 fF (``fanout85``) and 589 fF
  (``fanout1081``), worse than run 32's 525 and 513 fF, since the driver still
  drives the long wire to the new buffer beside the far loads.

Trial 38 is worse than run 32 on setup, hold, recovery, slew and capacitance. The
heavy-net split does not remove the long wire and is taken out again; the 189
macro pin buffers are the largest change in the netlist and sit on the pins that
now miss slew and hold, so the limit goes back to 0.45 ns (commit 8339c60). The
diodes on the global routes, the choice of all macro pins before buffering and the
hold targets stay.

Trial 39 ran the ECO round of 8339c60 on run 32's routed database in the same
way: 69 endpoint delay cells, route to 0 markers (23.8 minutes), antenna nets 22 to
4 to 0 in two rounds, round taken. Read as trial 38: setup -1.652 ns, TNS -71.54 ns;
A_DIN[55] setup -1.043 ns; hold -0.129 ns, TNS -1.352 ns; 25 SRAM input pins over
0.595 ns; capacitance 570 and 559 fF (``fanout1081``, ``fanout85``); no register
clock pin over 0.15 ns. It is worse than run 32 too. The paths behind these
figures were not read. What the two trials share and run 32 lacks is the diodes on
the global routes, the 0.1 and 0.35 ns hold targets (69 and 70 endpoint cells
against run 32's 5) and the endpoint cell check of 7be66d2, so the next step is to
read trial 39's worst paths for those cells.
Neither cb311a2 nor 8339c60 has been through a sign-off; release 1.1 (f4ff4eb,
run 32) stays the best routed result.

Supply grid, latency under aging and routable channels
======================================================

Runs 08 to 14, ``make cts`` with 4 to 8 threads, each from the stage that its change
touched, and global routing from run 12 on. The RTL of runs 10 to 14 is commit
b8faf2a. The static drop figures come from
``scripts/layout_targets.tcl`` on the clock-tree database, with placement
parasitics and the routed-wire check switched off in a scratch copy. They rest on
set activities and the typical corner and are estimates.

Static drop
-----------

At 1.25 times the BIST power (about 230 mW at the typical corner, every macro
written every cycle) the grid of run 07 dropped 4.7% on VDD and 6.6% on VSS against
2%. The map showed two causes. The mesh of 2.2 um TopMetal straps at a 75.6 um pitch
lost about 35 mV from the ring to the middle of the core. On top of that, the rows
whose rail ran within a few microns of a macro's top or bottom edge had no via up to
the straps, so each such rail was fed only from the ends of the 784 um stack, and the
cells on it (read registers, hold buffers) dropped up to 79 mV.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - BIST VDD
     - BIST VSS
   * - 07
     - 2.2 um straps
     - 4.67%
     - 6.61%
   * - 08
     - 8 um on TopMetal1, 10 um on TopMetal2, 10 um ring
     - 2.33%
     - 5.12%
   * - 09
     - rows next to a macro's top and bottom edge cut
     - 2.07%
     - 1.79%
   * - 11
     - 10 um on TopMetal1, 16 um on TopMetal2 (new RTL)
     - 2.19%
     - 2.05%

Run 11 spreads 15 to 20 mV over the core, and its worst points are single clock
leaf buffers at about 25 mV. The estimate is still just over the 2% target, and the
figure that counts is the one on the routed database.

Latency under aging
-------------------

A chip bench run with aging at the shortest interval during traffic measured 171.8
ns of compressor latency for an untagged GTP-U frame (limit 170 ns). The lookup had
waited one cycle behind an aging visit in the decide stage. Commit b8faf2a holds
acks and aging visits while the parser has a header open, so a lookup never waits.
Every bench run passes again with a worst latency of 163 ns, and the lookup unit
bench fails on a copy without the rule.

Falling TCK edge
----------------

With all eight falling-edge TAP registers on one inverter (run 08), the TCK skew of
that edge fell from 1.28 ns to under 0.05 ns, but ``tdo`` lost 0.43 ns to the
inverter's load. Run 12 gives the ``tdo`` pair its own inverter again and the other
six a second one from the same pad net. The layout target script now measures skew
among sinks of one port edge and prints the spread across both edges beside it,
because the TCK pad's rise and fall delays differ by about a nanosecond.

Channels
--------

Global routing of run 05's database overflowed in 75 gcells, all horizontal, at the
west mouth and the middle of the channel between the state bank and template bank 2
(Metal5 67, Metal3 8), with the layer adjustments already at 0 on Metal5. That
channel holds the state bank's pins, the compare slice of bank 2 and the lookup's
decide logic. Each later run took one cause away:

- Run 12 made that channel 120 um tall instead of 80, taking the 40 um from the logic
  band between the stacks. The overflow moved to the first channel (285 gcells).
- Run 13 gave the two compare slices of the first channel the whole width. Each had
  been fenced into one half, so every bit of the other half crossed the channel. The
  rail via stacks under the wider TopMetal1 straps had cut Metal2 and Metal4 by 14%,
  so they are held to six cuts. Overflow 239, still in the first channel, whose nets
  are mostly the banks' read data on its way to the BIST engine.
- Run 14 made the first channel 120 um tall too, and found why ``scan_en`` reached
  7,417 pins from one gate: the flow SDC holds test mode off, and repair_design
  leaves a net that case analysis holds constant alone. Repair now runs with test
  mode free.

::

   run 13:  Metal3 3 / 0 / 47   Metal5 4 / 0 / 175   Total 8 / 2 / 239
   run 14:  Metal3 0 / 0 / 0    Metal5 0 / 0 / 0     Total 0 / 0 / 0
            global route 0.6 min, antenna repair 0.7 min (8 nets left)
            setup (slow) WNS -2.468 ns, TNS -131.1 ns, hold (fast) WNS -0.091 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 14
   * - placed, worst path in the flow SDC, slow
     - +0.015 ns
     - -0.017 ns
   * - after the tree, flow SDC, slow (both corners loaded)
     - +0.058 ns
     - +0.001 ns
   * - global route overflow
     - not routed
     - 0
   * - hold buffers
     - 385
     - 1,260
   * - cells after synthesis
     - 49,717
     - 49,596
   * - placed utilization
     - 52%
     - 52%

The hold buffers went up with the cut rows of run 09, which moved the registers
next to the macros. They stay far under 8% of cell area. Setup at global route is
2.5 ns worse than after the tree, far more than expected, and is looked at on the
routed database.

Placement and tree repair on the paths that matter
==================================================

Runs 06 and 07, ``make cts`` and ``make report`` on the RTL of commit 48514e4, 4
threads. Setup is read at the slow corner and hold at the fast corner, one corner
a session, in func.

Run 05 left the repair commands idle. Its flow SDC freed test mode and the reset
pin, so setup repair at placement started from 11,226 violating endpoints, most of
them scan-enable and reset-bypass paths at the core period, and gave up after 2,200
moves on ``sw_txd[0]``, whose strobe has no pad delay before the tree. The slow
``buf_1`` fanout trees that repair_design had built were never resized::

   run 05, place:  0* | ... |   -6.880 | -1491.0 | -27165.3 | 11226 | ..template_data[7]/D
                final | ... |   -3.076 |  -100.0 |  -5312.9 |  7052 | sw_txd[0]

Run 06 changed the flow SDC and the placement scripts:

- Setup repair sees func and BIST, with test mode held off and the BIST select
  free. Hold repair frees test mode in a second round, so the shift paths still get
  their delay.
- ``tdo`` and the transmit pins leave the flow's timing. Neither can be repaired by
  sizing, and both are judged one corner at a time.
- Data nets are held to a 1 ns slew instead of the Liberty limit of 2.5 ns.
- Placement loads the slow corner alone, since it repairs setup only.

Placement repair then took 53 s from 1,085 violating endpoints to none. After the
tree, hold repair with setup violations allowed put 1,278 delay cells in and left
setup at -0.465 ns (the lookup's template compare and the restorer). Half of them sat
on template registers that feed both an SRAM's write data and the compare. Run 07
gives every SRAM input that shares its net with logic a buffer of its own before hold
repair (574 nets), repairs hold without giving up setup, and repairs setup once more.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 07
   * - placed, worst register path, func slow
     - -2.481 ns (parser signature)
     - +0.015 ns (frame buffer entry select)
   * - placed, ``tdo`` and transmit pins (ideal clocks)
     - -1.045 ns, -1.851 ns
     - -1.045 ns, -0.965 ns
   * - after the tree, worst register path, func slow
     - -1.810 ns
     - +0.011 ns
   * - after the tree, ``tdo``, func and tap slow
     - -2.520 ns
     - -2.641 ns
   * - after the tree, transmit pins, setup slow
     - +0.929 ns
     - +1.928 ns
   * - after the tree, hold fast, register paths
     - +0.051 ns
     - +0.026 ns
   * - after the tree, hold fast, transmit pins
     - -0.883 ns
     - -1.025 ns
   * - hold buffers
     - 1,331
     - 385 (2.2% of cell area with the tree's)
   * - clk_core insertion, skew (slow)
     - 3.234 ns, 0.946 ns
     - 3.229 ns, 0.575 ns
   * - placed utilization
     - 51.7%
     - 52%

Every register path in func meets after the tree. The two misses left are pin
paths. ``tdo`` is the plan's listed miss: it launches on the falling TCK edge and
needs the input and output pads' delays (about 6 ns at the slow corner) inside the
3.7 ns that the port budget leaves. The transmit pins have the opposite problem at
the fast corner: the data leaves about 0.02 ns after the forwarded clock, against the
1 ns of hold that the far end needs, while the slow corner has 1.9 ns of setup to
spare. A delay cell costs about 2.4 times as much at the slow corner as at the fast
one, so a delay alone cannot close both, and the data path's slow-corner delay has to
shrink first. That is not done yet.

``scripts/layout_targets.tcl`` on the run 07 database put the TCK skew at 1.91 ns,
because the falling-edge TAP registers other than the ``tdo`` pair took the falling
edge through the tree, 1.28 ns after the pair's own inverter. The next run puts all
eight falling-edge registers on that inverter. Its estimated static drop in BIST at
1.25 times the power was 4.7% on VDD and 6.6% on VSS against 2%, so the next run
also widens the TopMetal straps.

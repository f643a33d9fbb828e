First placement of the full chip
================================

``make cts`` on the RTL of about 18:18 (between commits 9dd331c and ef424d1),
slow corner for setup, fast for hold, one corner per session, 8 threads.

Synthesis gave 49,753 cells (37,178 without buffers) and 723,821 um2 of standard
cells, half of it flip-flops. The core was 1632.00 x 2120.58 um in a die of
2342.40 x 2831.22 um, sized for 52% after the clock tree, so placement filled
49% of it.

::

   place func slow: worst -2.720 total -347.450
   place tap slow:  worst -2.720 total -347.450
   u_core.u_lookup.u_cmp_state.u_macro/A_MEN   8.916  11.082  -2.165 (VIOLATED)   after CTS
   clk_core  1.203 .. 3.741 ns  network latency, 2.538 skew

Three causes stood out.

- The builder's random-access read of the frame buffer put an address add, a
  buffer tree over 1,024 mux selects and a 128:1 mux across the whole array in one
  cycle (9.6 ns arrival). The read is being split into two registered stages.
- The tree put the SRAM clock pins on a short branch of their own (1.2 ns)
  while the registers sit at up to 3.74 ns. The lookup's decision path into
  ``u_cmp_state`` loses those 2.5 ns at its capture, and the skew breaks the
  0.6 ns limit. The SRAM clock pins are to be hung on the register tree.
- ``core_ready`` reached the port synchronizers as a gate output, which the
  crossing check rejects. It is now a register.

.. list-table::
   :header-rows: 1

   * - Stage
     - func WNS, slow
     - func TNS, slow
     - tdo, tap
     - hold, fast
   * - placement
     - -2.720 ns
     - -347.5 ns
     - -1.045 ns
     - not judged
   * - clock tree
     - -2.559 ns
     - -291.1 ns
     - -2.559 ns
     - -0.86 ns (transmit pins), core paths +0.05 ns

``tdo`` is the known miss of the plan: the TCK pad falls in 1.44 ns with the
1 ns board edge (0.72 ns in the plan), then 0.41 ns clock to output and 4.28 ns
through the pad into 8 pF.

Not run: routing, GDS and every sign-off check after ``--early``. The transmit
pins' hold was left unrepaired, because with two corners loaded the forwarded
clocks' latency mixes the corners and the first repair added about 7 ns of delay
in front of ``rd_txd``.

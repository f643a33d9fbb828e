Placement at 52% with the SRAM clocks on the register tree
==========================================================

``make cts`` and ``make report`` on the RTL of commit 7c589da with the flow of
commit 9532f27, 8 threads. Setup at the slow corner and hold at the fast corner,
one corner per session. Clock figures are taken from the ``clk`` pin with
derates off.

Three changes went into this run, each from run 04. The core was shrunk to
1586.88 x 2063.88 um (die 2297.28 x 2774.52 um), so placement fills 51.7% of it
(55.3% after the tree). The SRAM clock pins and the two clock gates are taken
off the tree before CTS and hung afterwards on the leaf that clocks the
neighbouring registers. The lookup now writes its state word back on every
decide cycle, so the macro enable no longer waits for the compare.

::

   place func slow: worst -2.481 total -382.345
   u_core.u_parser.lk_req_signature[19]$_DFFE_PN0P_/D   6.868   9.349  -2.481 (VIOLATED)
   after the tree, worst core path -1.810 ns:
     u_cmp_slice1.template_data[59] -> u_lookup.result_kind_fifo[0][0]
   clk_core  2.288 .. 3.234 ns insertion, 0.946 ns skew (slow)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - This run
   * - placed WNS, func, slow
     - -2.720 ns
     - -2.481 ns
   * - WNS after the tree, core paths
     - -2.165 ns (``A_MEN``)
     - -1.810 ns
   * - ``tdo`` after the tree, tap
     - -2.559 ns
     - -2.520 ns
   * - reset crossing into the port domains
     - -2.28 ns (7.5 ns bound)
     - -0.395 ns (10 ns bound)
   * - hold, fast, transmit pins
     - -0.86 ns
     - -0.883 ns
   * - hold, fast, core paths
     - +0.05 ns
     - +0.051 ns
   * - clk_core insertion, skew (slow)
     - 1.20 to 3.74 ns, 2.54 ns
     - 2.29 to 3.23 ns, 0.95 ns
   * - cells after synthesis (without buffers)
     - 49,753 (37,178)
     - 49,554 (36,911)

The worst placed path is the parser's signature: the CRC-32 of the last template
byte and the profile constants form one cone of about 14 levels behind a fanout
of the decoded-byte valid bit. The placement stage has no timing repair yet, so
slow ``buf_1`` fanout trees carry most of that path. After the tree the 64-bit
template compare into the lookup's result FIFO is worst, and hold repair added
about 1.2 ns of delay cells on the template registers, probably for the SRAM
data hold check now that the SRAM clock arrives with the registers'. That was
not confirmed.

The previous full run of the tree on commit 6aba46d met 0.56 ns of skew. In
this one the BIST clock gate went onto too early a net. The choice now takes
the nearest net within 50 ps of the wanted arrival, which gave 0.649 ns in a
tree-only trial that has not been through a full run with repair.

On this placement ``scripts/scan_shift.sh`` shifted all eight chains (926 and
927 flops) with no mismatch, and ``scripts/xcheck.sh`` found no control output
unknown after reset on the netlist written from it.

Not met: placed WNS within 0.375 ns (the target of this stage), clk_core skew
within 0.6 ns, ``tdo`` (a listed miss of the plan), transmit-pin hold. Not run:
routing, GDS and the full sign-off.

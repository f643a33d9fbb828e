Run 82: the repaired RTL laid out anew
======================================

Six faults found at 4488523, each on an input that the interface allows, changed
the RTL, the bench and one constraint, so the chip was laid out again from
synthesis. Run 82 is 529ff36 from a fresh clone with an empty build folder
(``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``, then ``make handoff``),
started at 20:56.

The repairs
-----------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Repair
     - Test, result on the old RTL
   * - untagged GTP-U 171.4 to 174.5 ns (limit 170)
     - two template pad bytes after the header's end held the lookup request
     - signature and check two zero bytes ahead (70c42a8)
     - parser unit bench: request 5 cycles for 0x3, 4 for 0x1 (now 3);
       test=latency: 174.5 ns for 0x3
   * - bench latency 10 ns low
     - measured from the capture edge, not the launch edge
     - measured from the launch edge, byte driven 4.0 ns after it (12042f4)
     - test=latency, test=workload: 172.4 ns on the old RTL
   * - second frame of a pair at the minimum gap refused; bursts overran
     - restorer stalls while it emits header bytes; limit 16 of 64 missed the
       end cycles
     - 32-entry core-side extension (96 entries), limit 36 (ba8f69e)
     - restorer unit bench: 16 of 32 dropped for profiles 0 to 7;
       test=admission: 160 of 360 refused, 0x17 +10 in case B
   * - frame admitted at BIST entry cut or dropped with a nack
     - consumers closed before the ports; drain did not wait for the ports
     - ports close first, drain waits for their idle flag (23bb3b5, 8ea5b87)
     - test=bist_hazards: 5 cut switch frames, 3 context drops with nacks
   * - reset in March C- next to an A_BIST_EN change
     - asynchronous reset cleared A_BIST_EN with A_BIST_MEN; sweeps drove
       A_MEN in reset
     - A_BIST_EN clears two edges later; sweeps wait while BIST is selected
       (8ea5b87)
     - test=bist_hazards: the macro model's assertion in all ten macros
   * - BIST_STATUS done with fail not yet set
     - done and fail set on one core edge, separate synchronizers
     - fail and map final two or more cycles before done, running falls two
       after (8ea5b87)
     - BIST unit bench; the top bench cannot split the bits in zero-delay
       simulation
   * - spi_miso multicycle of four
     - 27 ns accepted where a 10 MHz master leaves about 20 ns
     - multicycle of two, hold of one (857a294)
     - sign-off timing (below)

A 128-entry async FIFO was tried first for the radio receive path (9659e6a). Its
synthesis to the clock tree (trial 1, 8 threads) read 50.04% placed utilization
(band 45.5 to 49.5%) and 53.65% after the tree. The 32-entry extension (trial 2)
read 49.04% placed. With the parser's new registers run 82 reads 49.46% placed
and 53.59% on its first route (band 50 to 54%), against 52.16% in run 81.

Run 82
------

.. list-table:: Run 82's stages
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis to first route
     - 20:56 to 21:38; after the tree -0.345 ns of setup (TNS -1.824 ns);
       detailed route 10 rounds to 0 markers, antenna round to 0
   * - ECO pass 1
     - extraction -0.083 ns setup (7 endpoints, TNS -0.335 ns), hold +0.010
       ns; 63 SRAM pin buffers, 19 drivers sized up, 19 hold buffers; route 5
       rounds to 0 markers, antenna round 4 rounds to 0; taken
   * - ECO pass 2
     - 9 SRAM pin buffers, 2 drivers sized up, 9 hold buffers
     - route 13 rounds to 0 markers (13,301, 2,174, 1,497, 38, 7, 7, 2, 2,
       2, 2, 1, 1, 0); antenna round 10 rounds to 0 markers and 0 antenna
       nets; taken
   * - finish
     - 22:50, sealed and filled GDS
   * - sign-off
     - from about 22:58 (below)

.. list-table:: Run 82's sign-off (``signoff run``, build/signoff_full)
   :header-rows: 1

   * - Group
     - Result
   * - lock, design, size, structure, equiv, bench (18 of 18), placement,
       coverage, antenna, grid, lvs, parasitics, corners, power, routing,
       gatesim (24 of 24), macros, exceptions, constrained, sdc, ir, rtl,
       mutants
     - pass
   * - crossings
     - fail: ``u_sw_port.u_tx.u_fifo.wr_binary[7]`` unlisted in every mode
       (the Gray and binary top bit are one register and synthesis kept the
       binary name); b1e8e18 lists it, and ``signoff run --only crossings``
       with b1e8e18's configuration on run 82's netlists passes 19 of 19
   * - slack
     - open: ``tdo`` alone, -2.5399 ns slow, -0.4593 ns typical (the listed
       miss); worst other setup +0.0267 ns (``u_parser.lk_req_check[15]``,
       slow), worst hold +0.0477 ns (``u_bist.count[6]``, fast), every mode
   * - electrical
     - fail: fanout of ``clkbuf_0_tck_core/X`` 16 against 8, every mode and
       corner; slew and capacitance pass
   * - clocks
     - fail: ``scan_lockup_5_457/GATE_N`` 201.5 ps at typical against 150 ps,
       every mode
   * - mutants
     - pass, 29 of 30 and 18 of 20; survivors 20 (known), 107 and 110 (the
       BIST clear condition in the logic of rx_close and lookup_hold)

Both new failures come from the clock trees, not from the repairs' logic. The TCK
tree now has a root buffer with sixteen branch buffers, and one lockup latch of
chain 5 hangs on a ``clk_core`` branch net (a buf_16 that drives three leaf
buffers, an inverter and the latch) rather than on a leaf. Neither was repaired:
a new run could not finish inside the session, so both stand in signoff/pending
with their figures.

The sign-off ended at 00:46 with ``SIGNOFF FAIL casarca (not signed off): 25
passed; failed: crossings, clocks, electrical; open: slack``. DRC passed on every
deck (6,410 s, the last group), and the sign-off wrote its 17 figures to
runs/signoff.csv. The project's own scripts then passed:

.. list-table:: Run 82's own checks
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/xcheck.sh``
     - XCHECK PASS
   * - ``scripts/scan_shift.sh``
     - 8 chains of 978 flops, 1,956 shifts, no mismatch
   * - ``scripts/bist_gate.sh``
     - 2,872 core cycles; good macros, and faults in cmp_tmpl2 (map 008) and
       rst_state (map 200) named
   * - ``scripts/check_targets.tcl``
     - every target passes; utilization 53.64% routed (band 50 to 54%)
   * - ``scripts/layout_targets.tcl``
     - every target passes; clk_core insertion 2.162 ns, skew 0.252 ns; hold
       buffers 2.10%; scan wire 4.64%; IR at 1.25 x BIST 1.21% VDD, 1.11% VSS
       (estimates)
   * - ``make handoff``
     - HANDOFF PASS, every view read back

.. list-table:: Run 81 against run 82
   :header-rows: 1

   * - Figure
     - Run 81 (27b7820)
     - Run 82 (529ff36)
   * - worst setup, slow
     - +0.0265 ns
     - +0.0267 ns
   * - worst hold, fast
     - +0.0395 ns
     - +0.0477 ns
   * - tdo, slow / typical
     - -2.569 / -0.475 ns
     - -2.540 / -0.459 ns
   * - cells after synthesis
     - 48,651
     - 51,987
   * - routed utilization
     - 52.16%
     - 53.64%
   * - bench compressor latency
     - 163 ns (capture edge)
     - 159 ns (launch edge)

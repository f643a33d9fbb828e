Closure pass from a clean checkout
==================================

Run 20 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on a fresh clone of
72e3ec7 with ``build/`` an empty cache folder. Its ECO stage stopped, and the ECO
stage, the GDS and the sign-off were run again in the same build folder at 09fa6e6,
which changes only flow/eco.tcl and documents, so every earlier stage kept its
stamp. Run 19 was a trial from synthesis on the working tree of the same flow before
the RTL changes of this pass, and decided the routing and ECO changes. Trials on run 18's database decided the grid, fill, shift and
transmit changes. Figures come from run 20 unless a line names another run.

What changed since run 18
-------------------------

- RTL: the forwarded clocks leave through an inverter (rtl/casarca.sv), and the
  parser marks a compressible frame whose FCS overlaps its header as bad
  (rtl/hce_parser.sv). Both changes have a report or a failing case as their
  reason, given below.
- Routing: signals use Metal2 to TopMetal1, with Metal4 blocked over every SRAM.
- ECO: a stage of ``make`` after routing repairs on extracted parasitics and routes
  the chip again.
- Clock tree: leaf buffers more than 60 um from their registers move to them, and
  leaves whose registers spread over more than 150 um are split.
- Hold: the shift hold round gives every port input its 0 ns shift minimum, and
  shift mode cuts hold from registers to D of the scan flops whose SCE it holds at 1.
- Grid: TopMetal1 edge straps beside the macro column, TopMetal2 patches that join
  the north and south VDD pad straps to the ring, and VSS stubs onto the pad rail.
- Fill: GatPoly squares are placed only over Activ squares, with the end cap.
- Hand-off: ``make handoff`` writes and reads back every view.

Routing on TopMetal1 (run 19)
-----------------------------

Run 18's trial with TopMetal1 open to signals had ended with 17 router markers,
all on Metal4 and Metal5 at the pin edges of flipped macros, where nets coming down
from TopMetal1 were routed into the gaps between the SRAM's Metal4 supply pins and
shorted them::

   violation type: Short
     srcs: net:net1983 net:VDD
     bbox = (1194.1400, 2251.1000) - (1194.3400, 2253.8650) on Layer Metal4

The SRAM's signal pins are all on Metal2 at one edge, so the flow now blocks Metal4
over each macro's whole outline. Run 19 (synthesis to ECO on the working tree)
routed globally without overflow, TopMetal1 carrying 7.5% of its tracks, and
detailed routing ended with 0 markers after 23 minutes (12,587, 1,991, 100 and 0
markers by round). After the antenna round 3 markers stood.

The ECO stage
-------------

Extracted, run 19's routed chip read -0.928 ns of setup at the slow corner on 54
endpoints, the lookup's result FIFO the worst, where global route had shown
+0.020 ns. The ECO round repaired on the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Step (run 19)
     - Setup WNS (slow)
     - Endpoints
     - Hold WNS (fast)
   * - routed, extracted
     - -0.928 ns
     - 54
     - -0.064 ns
   * - after design repair (63 resized, 53 buffers) and timing repair
     - -0.097 ns
     - 4
     - +0.051 ns

Routing only the changed nets with every other wire read back left the router
about 200,000 markers in its first pass, so the round now takes out every signal
wire and routes along the updated global routes. The SRAM pins' pitch is no
multiple of the 0.48 um Metal2 pitch (their offsets to the track grid spread over
the whole pitch), so no macro placement puts them all on tracks, and the jogs that
stopped the incremental route of run 18's trial (DRT-1010) cannot be avoided at
their cause.

Global-route parasitics against extraction
------------------------------------------

We compared the global-route estimate with OpenRCX on run 19's routed chip, net by
net (46,135 nets):

.. list-table::
   :header-rows: 1

   * - Extracted wire capacitance
     - Nets
     - Estimate over extraction
     - Same with every layer's capacitance x 1.35
   * - under 10 fF
     - 34,897
     - 1.80
     - 2.43
   * - 10 to 30 fF
     - 8,667
     - 1.30
     - 1.75
   * - 30 to 100 fF
     - 2,042
     - 1.05
     - 1.42
   * - 100 to 300 fF
     - 512
     - 0.76
     - 1.02
   * - over 300 fF
     - 17
     - 0.73
     - 0.98

A uniform scale fits the long nets but makes the short ones far too heavy: with
x 1.35 the estimate read -1.594 ns of setup (TNS -442 ns) against -0.928 ns (TNS
-22 ns) extracted. The flow keeps the platform's values, and the ECO round repairs
on extraction. A per-layer fit is left open.

Shift hold
----------

In shift the flops load SCD, and run 18 missed hold in shift on 74 cross-domain
paths into D, which the Liberty checks whatever SCE is. shift.sdc now cuts hold from
register clock pins to the D pins of the scan flops whose SCE its case analysis
holds at 1, found from the netlist as read. scripts/shift_case.tcl reads the
constraints as the timer does and checks each named pin:

.. list-table::
   :header-rows: 1

   * - Input (run 18's database)
     - Result
   * - flow/sdc/shift.sdc
     - pass, 7,414 D pins named, each with SCE at constant 1
   * - a copy that names the inputs as the exception's sources
     - fail
   * - earlier copies: a TAP flop without SCE, scan_en at 0, no case analysis, no exception
     - fail

An earlier form cut every path into those D pins. The early run then failed
``constrained``, because rd_rx_dv and the SPI pins reach only D pins and lost
their last hold check, so ports keep theirs. On run 18's netlist the earlier form
took shift hold from 74 misses (-1.274 ns) to 6 at the slow corner, all on the
chain heads' SCD pins, which the flow's shift hold round now covers with the 0 ns
shift minimum on every clock.

Power grid
----------

The drop at 1.25 times the BIST power was broken down on run 18's cells by solving
with the ring and then the TopMetal2 mesh made ideal (own estimate, typical corner):

.. list-table::
   :header-rows: 1

   * - Part of the drop at the worst point
     - VDD run 18
     - VDD new grid
     - VSS run 18
     - VSS new grid
   * - pad and pad straps to the ring
     - 8.1 mV
     - 3.3 mV
     - 6.3 mV
     - 2.7 mV
   * - ring to the TopMetal2 mesh
     - 3.0 mV
     - 3.5 mV
     - 1.9 mV
     - 2.1 mV
   * - below TopMetal2
     - 35.6 mV
     - 10.6 mV
     - 10.5 mV
     - 8.3 mV
   * - total (1.25 x BIST)
     - 3.89%
     - 1.45%
     - 1.56%
     - 1.09%

Most of run 18's drop came from rows between the macro halo and the nearest VDD
strap, about 54 um of rail fed from one end. The north and south VDD pad straps
also stopped 2 um short of the ring. VDD did have 12 feed points against 25 for VSS,
but only because the grid draws more and wider pad straps for VSS; each supply pad
sits next to its pair. Only 9 to 10 of the 28 VDD TopMetal2 straps per side reach
the west and east ring, which is left as it is (about 3 mV).

Fill
----

Run 18's 2,879 GFil.j markers came from GatPoly squares crossing Activ squares
without the 0.18 um end cap. The fill now places GatPoly only over Activ squares,
with the cap, and the kit's fill rules (AFil.a, a1, b, i and GFil.a, b, c, f, j)
find no marker on run 18's sealed GDS with the new fill.

Transmit window
---------------

Run 18 kept about 0.2 ns each side of the transmit window and lost fast hold on
four pins after routing (-0.051 ns). The forwarded clocks now leave inverted, with
one delay chain on each clock. The plan was checked before it was built, against
run 18's database after the tree with the data chains taken out:

- setup needs D - C <= 5.0 - 4.5 - 0.3 = 0.2 ns and hold D - C >= -3.95 ns, where
  D is the data arrival after the launching edge and C the forwarded clock's after
  the port clock's fall
- without added delay D - C spans -0.33 to 2.24 ns (slow) and -0.74 to 0.67 ns
  (fast), and the chain cells scale 2.36 to 2.52 times between the corners
- a chain of about 2.84 ns (slow) or 1.20 ns (fast) leaves about 0.65 ns each side

The review of the plan (doc/design_review.rst, findings 25 to 29) found that the
inverted clock makes the window depend on the port clocks' high time and on their
fall time at the pad, which the plan had not stated. The interface now allows a high
time within 0.3 ns of half the period and 0.8 to 1.2 ns edges, and the constraints
add both to the transmit checks, which takes about 0.3 ns from each side. At the tree
stage of a trial build every transmit pin kept at least 0.70 ns at both corners
before those terms.

Setup frame with its FCS in the header
--------------------------------------

The reference model made a compressible frame that ends one to three bytes after
its header's last byte raw, while the parser sent a setup frame with a good link
CRC and learned a context. A chip bench case with a 56-byte TCP frame showed it (8
errors). Sending the frame raw would need four more bytes before the lookup
request, 40 ns against 25 ns of latency to spare, so the parser and the model now
treat it as a frame with a bad FCS. The parser's unit bench fails on the old parser
with the new fault (9 entries without the bad bit) and passes on the new one.

Run 20
------

Synthesis to the first route ran from the clean clone in 62 minutes. The tree
stage chose chain 011233 for both forwarded clocks, and with the 0.3 ns high-time
tolerance the worst transmit slack after the tree was 0.266 ns (``sw_txd[0]``, slow
setup), with at least 0.341 ns of hold. Global routing had no overflow (setup
-0.004 ns, hold +0.050 ns on its estimate), and detailed routing ended with 1
marker and no antenna net after the antenna round.

The ECO stage extracted -0.981 ns of setup (TNS -33 ns, 68 endpoints) and +0.004 ns
of hold, and its design and timing repair reached -0.143 ns. It then stopped in the
shift hold round::

   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_pad_sw_rxd0/p2c'.

The scan-in pad's loads sit behind the don't-touch chain-head delay, so the resizer
had nowhere to put the buffer. The ECO round now catches that stop and sets the
shift constraints back. Run 19 had shown that design repair in the
round gives the nets it creates no wires (EST-0027): one 600 um SRAM address net
was left on a buf_1 with a 3.2 ns edge, and its second route then read -0.392 ns
instead of the -0.097 ns that the repair had reported. The round now repairs setup
by sizing and pin swaps only (-0.928 to -0.185 ns on run 19) and hold by buffers
beside their loads. That form was not routed on run 19 before run 20 took it.

The continued run (ECO stage onward at 09fa6e6) extracted -0.981 ns before its
repair and -0.085 ns after it on 12 endpoints of the result FIFO path, and its
second route ended with 0 markers in 15.6 minutes. The machine then stopped during
the antenna check, and the run did not finish: run 20 gave no GDS and no sign-off.
Run 21 repeats the whole build from a fresh clone.

Run 21
------

Run 21 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on a fresh clone of
8962fcb with ``build/`` an empty cache folder. Every stage to the first route gave
the same figures as run 20 (the runs repeat at a fixed thread count), and the ECO
round the same -0.981 ns before and -0.085 ns after its repair. Its second route
ended with 0 markers and 5 antenna nets after one antenna round. The ``make``
process was stopped by mistake while the sign-off ran its decks; the sign-off
itself ran on to its end, and the project's own scripts were then run by hand in
the same folder with the commands of the ``signoff`` target.

.. list-table:: Run 21, ``signoff run`` (checks that did not pass)
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - setup func slow -1.144 ns, 150 of 16,302 endpoints; recovery -0.071 ns
       on 5 endpoints; ``tdo`` -2.578 ns (listed miss); the transmit pins and
       hold pass at every corner
     - the result FIFO path (match bits to the decision logic); the core
       reset's fan-out chain of buf_1 cells to ``core_ready``
   * - electrical
     - 33 pins over the slew limit at the slow corner, worst the south stack's
       ``A_BIST_REN`` at 3.70 ns against 0.595 ns; 4 nets over capacitance
     - the south stack's BIST enable and read nets, 670 um each, on single
       buf_1 drivers that the global-route estimate had passed
   * - clocks
     - 17 register clock pins over 150 ps at typical, worst 402 ps
     - registers on a 670 um branch net of the tree, and BIST registers behind
       their clock gate
   * - antenna
     - 5 nets over the ratio (210 to 589 against 200)
     - one antenna round in the ECO stage
   * - grid, ir, slack
     - pending rows with nothing under them
     - the grid and IR rows, and the transmit hold row, now pass: IR at the
       workload 0.39% on VDD and 0.36% on VSS

Every other check passed: lock, design, size, structure, equiv, placement, bench
(18 of 18), crossings, coverage, power, routing, macros, parasitics, corners,
gatesim, exceptions, constrained, sdc, rtl, LVS and mutants (29 of 30, 19 of 20,
the survivors as before). The own scripts all passed: xcheck, the shift of all
eight chains, BIST on the final netlist (good macros, and faulted cmp_tmpl2 and
rst_state named in the fail map), check_targets and layout_targets, with 1.28% on
VDD and 1.10% on VSS at 1.25 times the BIST power against 2% (estimates from set
activities), clk_core skew 0.237 ns and insertion 2.143 ns.

Two causes of the setup miss came out of run 21:

- The sign-off reads the kit's nominal extraction at 1.12 times its capacitance at
  the slow corner and 0.88 times at the fast one. The ECO round read it nominal at
  both: on the same routed layout it read -0.671 ns where the sign-off read
  -1.144 ns, about 11% more capacitance on every net of the path.
- The ECO round routes the whole chip again, and the worst path came back 0.41 ns
  slower than its repaired form on the first route's wires (-0.085 to -0.508 ns in
  the flow's nominal extraction), its nets 10 to 100% longer: an xnor2_1 and a
  nand2_2 that have no stronger size drive 70 fF and 67 fF across the stack.

Run 23
------

Run 23 repeats the ECO stage, the GDS and the sign-off at 61401e7 on run 21's
routed database: a copy of run 21's build folder up to ``route.odb``, whose stage
stamps hash the same scripts and inputs, so ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` in a fresh clone of 61401e7 started at the ECO stage. It
is not a run from an empty build folder. Run 22, the same at 8d28932 without the
capacitance spread, was stopped during its antenna round once run 21's sign-off
had shown the spread, and gave no figures.

The ECO round of run 23, from its log:

.. list-table::
   :header-rows: 1

   * - Step (run 23)
     - Figure
   * - routed, extracted at 1.12 times the capacitance (slow) and 0.88 (fast)
     - setup -1.569 ns, TNS -91.8 ns; hold -0.020 ns
   * - drive strength
     - 85 drivers sized up in three rounds; 206 pins still over a limit
       (against the flow's 1 ns, most of them gates with no stronger size)
   * - clock-pin slew
     - 13 nets with register clock pins over 160 ps, 13 buffers
   * - setup by sizing and pin swaps
     - 89 resized, 41 pin swaps: -0.573 ns on 40 endpoints
   * - useful skew
     - 67 registers on 30 leaf buffers (the lookup's result FIFOs and bypass
       word, a compare slice's template register, parser request registers)
   * - hold
     - 33 buffers, +0.053 ns in the round's view
   * - second route and antennas
     - 0 markers; antenna rounds 75 nets, then 0 after two rounds

.. list-table:: Run 23 against run 21, ``signoff run``
   :header-rows: 1

   * - Check
     - Run 21
     - Run 23
   * - setup, slow
     - -1.144 ns, 150 endpoints, TNS -68.96 ns (func)
     - -1.006 ns, 96 endpoints, TNS -22.36 ns (func); -0.699 ns in capture,
       the result FIFO path
   * - recovery, slow
     - -0.071 ns, 5 endpoints
     - met (+0.295 ns at ``core_ready``)
   * - hold, fast
     - shift: -0.003 ns, 1 pin
     - func, shift, capture: -0.013 ns on 3 to 4 SCD pins of BIST registers
   * - electrical
     - 33 pins over slew (3.70 ns), 4 nets over capacitance
     - 17 pins over slew (1.308 ns), 4 nets over capacitance (576 fF on 500)
   * - clock-pin slew, typical
     - 17 pins, up to 402 ps
     - 8 pins, up to 161.7 ps
   * - antenna
     - 5 nets
     - pass
   * - ``tdo``
     - -2.578 ns
     - -2.579 ns

What run 23 shows:

- The worst setup path in func is now the lookup's sweep register to the
  enable of a compare SRAM (-1.006 ns). It passes a 0.91 ns hold delay cell
  (dlygate4sd3_1) on the register's fan-out, which the round's own hold repair
  inserted (it is not in run 21's netlist), and the SRAM asks 1.02 ns of setup.
- The new hold misses sit behind the clock-pin slew buffers: the BIST registers'
  clock now passes one buffer before and one after the BIST clock gate, and the
  round repaired hold while those new clock nets had no extracted wires
  (EST-0027), so it saw their clock early by about 0.06 ns.
- Sizing alone cannot hold the south stack's 670 um BIST enable and read nets
  to the macro's 0.595 ns: their own wire resistance leaves 1.3 ns at the far
  macro. They need a buffer per macro in the channel.
- A buf_1 on a clock leaf gives up to 162 ps at typical with a few registers, over
  the 150 ps limit: the useful-skew buffers need a stronger cell.

Run 23's sign-off ended ``SIGNOFF FAIL casarca (not signed off): 22 passed;
failed: grid, antenna, ir, drc, slack; open: clocks, electrical``. Grid, ir,
antenna and drc failed only on rows of its commit's pending list with nothing
under them: DRC and LVS were clean, IR at the workload 0.40% on VDD and 0.35% on
VSS. Its xcheck passed; the scan shift, BIST, check_targets and layout_targets
scripts were still running when this record was written and are not recorded.

A trial ECO round on run 21's routed database (a stronger buffer for useful skew,
a buffer beside each SRAM input still over its limit, and 0.1 ns of hold margin)
was started after run 23's timing and had not ended its antenna rounds when this
record was written; it gave no figures.


# Casarca-HCE

Casarca-HCE is the Ethernet header compression chip of a microwave backhaul
outdoor unit, built in IHP SG13G2 as one flat level named `casarca`. It sits
between an Ethernet switch (west) and a radio modem (east). Towards the radio it
learns each flow's static Ethernet, VLAN, IPv4, UDP, TCP and GTP-U fields into
one of 256 contexts, and once the far end has acknowledged a context it sends an
8-bit index, a generation and the changing bytes instead of the header. Towards
the switch it restores the header, the IPv4 checksum and lengths, and the FCS.
The core runs at 133.33 MHz with ten SRAM macros, and the chip has scan, an IEEE
1149.1 TAP and March C- BIST on all macros.

![Routed chip](runs/casarca_route.png)

The picture is the routed chip of run 15 (commit 0f4fbf7), Metal2 to Metal5: the
pad ring, the compressor's five macros in the north half with their two 120 um
channels, the restorer's five in the south half, and the logic between and beside
the stacks.

## Status

The design is **not signed off**. The first full pass (runs/08, commit 0f4fbf7)
took the chip from synthesis to a sealed, filled GDS, ran `signoff run` with every
check in all five modes at the slow, typical and fast corners, and ran the
project's own checks. Two of the kit's extra-rule DRC decks were still running when
this was written. What
failed is listed by class in runs/08 and, with figures, in signoff/pending.

RTL freeze is not declared yet. This pass calls for two RTL changes: the SRAMs must
be held idle in test mode (the gate-level bench fails when scan shift reaches them),
and the lookup's compare misses setup after routing. The RTL of this pass is commit
b8faf2a.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| line rate, both directions, 64-byte frames | 800 Mb/s | 800 Mb/s, no loss | bench test=workload, f5de726 |
| compressor latency | 170 ns | 163 ns (a lookup behind an aging visit measured 171.8 ns before b8faf2a) | bench, f5de726 |
| BIST on all ten macros | 30,000 cycles | 2,872 cycles, failing macro named, on the RTL and on the clock-tree netlist | bench test=bist, f5de726; `scripts/bist_gate.sh`, runs/08 |
| bench runs | all pass | 12 of 12 (18 of 18 items) | `make ci`, 1d894d7 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `make ci`, 1d894d7 |
| line and branch coverage | 90% | 99.3% of lines, 98.9% of branches | `make ci`, 1d894d7 |
| protocol and pipeline models | no counterexample | pass (13 runs, the 9 with a guard removed fail as they must) | runs/01, 650a8b4; rerun at c06b286 |
| core utilization at placement | 52% | 51.9% | `make ci`, 1d894d7 |
| core aspect ratio | 1.3:1 | 1586.88 x 2063.88 um, 1.30 | runs/05 |
| scan chains | 8, within 2% | 926 to 927 flops, 7 lockup latches; all eight shift clean on the clock-tree netlist | runs/08 |
| placed WNS, func, slow corner | within 0.375 ns | +0.015 ns on register paths; `tdo` -1.045 ns and transmit pins -0.965 ns against ideal clocks | runs/06 |
| clock insertion, each clock pad | 3.5 ns | clk_core 2.04 ns, clk_sw 1.00 ns, clk_rd 1.02 ns, tck 1.36 ns | `scripts/layout_targets.tcl`, runs/08 |
| clock skew, each domain | 0.6 ns | clk_core 0.19 ns, clk_sw 0.12 ns, clk_rd 0.12 ns, tck 0.02 ns (one edge; 0.83 ns across both) | `scripts/layout_targets.tcl`, runs/08 |
| global route overflow | none before detailed routing | 3 gcells on Metal5 (0 with TopMetal1 open to signals, which then did not route clean) | runs/07, runs/08 |
| detailed route | clean | 14 Metal4 markers, 2 shorts to macro supply pins (open) | runs/08 |
| hold buffers | under 8% of cell area | 2.11% (1,260 cells) | `scripts/layout_targets.tcl`, runs/08 |
| scan nets | under 5% of routed wirelength | 3.95% | `scripts/layout_targets.tcl`, runs/08 |
| core utilization | 52% | 51.9% placed, 56.2% routed with about 3,300 antenna diodes and the repair buffers | runs/08 |
| setup after routing, func, slow corner | 0 ns | -6.456 ns, 838 endpoints, lookup compare into its result FIFO (open) | `signoff run`, runs/08 |
| `tdo`, all modes | 40% of TCK | -2.561 ns slow (listed miss of the plan) | `signoff run`, runs/08 |
| hold after routing | 0 ns | -0.111 ns on 26 SRAM write-data pins, transmit pins -1.103 ns, scan-in -2.463 ns in shift (open) | `signoff run`, runs/08 |
| static IR drop at the workload | 1.6% per rail | pass | `signoff run`, runs/08 |
| static IR drop, 1.25 x BIST and shift power | 2% per rail | BIST 2.94% on VDD and 2.44% on VSS (open), shift 0.64% and 0.54%, estimates from set activities | `scripts/layout_targets.tcl`, runs/08 |
| LVS and routing | clean | 2 shorts (open) | `signoff run`, runs/08 |
| DRC | clean | back-end deck: TV1.a 24, TV1.b 34, M5.b 6 (and Pad.fR at the bond pads, which sign-off does not count); density deck: 13 fill-rule markers; front-end and well rules clean; two of the six extra-rule decks were still running at this commit (open) | `signoff run`, runs/08 |
| gate-level bench | all runs pass | 23 of 24: test=tap_spi fails on the final netlist, where scan shift reaches the SRAMs (open) | `signoff run`, runs/08 |
| BIST through the TAP, final netlist | 30,000 cycles, faulted macro named | 2,872 cycles, pass with good macros, fail map 008 and 200 with u_cmp_tmpl2 and u_rst_state faulted | `scripts/bist_gate.sh`, runs/08 |
| four-state reset check, final netlist | no unknown control output | pass | `scripts/xcheck.sh`, runs/08 |
| scan shift, final netlist | every chain shifts | all eight chains shift clean (926 and 927 flops) | `scripts/scan_shift.sh`, runs/08 |


The cell count at `HDR_BYTES` = 64 is 49,596 after synthesis against the 30,000
estimate, mostly flop-based FIFOs (doc/spec.rst, Design).

## Known weaknesses

- Detailed routing stops after four rounds and leaves 14 markers on Metal4, two of
  them shorts to a macro's supply pins, and five macros have their pins off the
  track grid (runs/08).
- The transmit pins miss hold at the fast corner by about 1 ns against the
  forwarded clocks, while their setup at the slow corner has about 2 ns to spare.
  A delay cell costs about 2.4 times as much at the slow corner, so the slow-corner
  data path must shrink before a delay can close hold (runs/06).
- `tdo` misses by about 2.6 ns in tap mode, the plan's listed miss: it launches on
  the falling TCK edge and needs both pads' delays inside 3.7 ns.
- Setup at global route and after routing is worse than after the tree by more
  than 2 ns on the lookup's compare into its result FIFO, whose reduction tree
  spans a 784 um channel. No repair runs after the tree yet, and the ECO stage
  (flow/eco.tcl, hold only) has never run.
- The estimated static drop at 1.25 times the BIST power is about 2.1% against 2%,
  from set activities on the clock-tree database (runs/07).
- Three mutants survive: a template bit that no CRC-32 match can expose, a restorer
  hold that a proof would show equivalent, and a one-cycle shift of an aging visit
  after BIST that the specification leaves free.
- A setup frame whose body ends before its profile's header is complete is stored
  and acknowledged by the reference model, and dropped without an ack by the RTL.
  The specification does not settle it, and our compressor never sends one.
- Around each reset and BIST run the bench accepts any whole frame for a few
  microseconds, and its far end stores and forwards link frames with their
  original spacing.
- The radio receive backlog limit leaves one FIFO entry of margin in the worst
  case (63 of 64), as derived in doc/spec.rst.
- The default quiet time (about 1 ms) is an estimate of the link round trip.
- Unit benches in tests/unit run with `scripts/unit_tests.sh`, outside CI.

## Using it

The tools are the installed `signoff` command (the project's sign-off), Yosys
with its slang frontend, OpenROAD, Verilator, Icarus Verilog, KLayout and, for
`make model`, the Debian package rumur.

| Command | What it does |
|---|---|
| `make ci` | The test command (what `.ci/run` calls): the lock, design, bench, mutant and coverage checks of `signoff`, the flow through global placement with its own checks, `signoff run --early` and the floorplan and scan target check |
| `make cts` | Synthesis, floorplan with pad ring and power grid, scan insertion, placement and clock tree into `build/casarca/` |
| `make route` | Global route (with SRAM antenna diodes and fill cells) and detailed route |
| `make finish` | Final database, DEF and netlist, GDS with seal ring and metal and active fill |
| `make signoff` | Every stage to GDS, then `signoff run` and the project's own checks below |
| `make report` | Timing of a stage (`REPORT_STAGE`), setup at the slow corner in func and tap, hold at the fast corner |
| `scripts/xcheck.sh` | Four-state reset simulation in Icarus: no control output unknown after reset |
| `scripts/scan_shift.sh` | Shift simulation through all eight chains of a netlist |
| `scripts/bist_gate.sh` | BIST through the TAP on a netlist, with good macros and with one faulted macro |
| `scripts/check_targets.tcl` | Floorplan and scan targets on a placed or routed database |
| `scripts/layout_targets.tcl` | Insertion and skew per clock, scan share of wirelength, hold-buffer share of cell area, static drop at 1.25 times the BIST and shift power |
| `scripts/unit_tests.sh` | The unit benches in tests/unit |
| `make model` | The two Murphi models (outside CI) |

`build/` is a link to a cache folder and holds every result. Nothing in it is
committed.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking and the derived sizes
- doc/interface.rst: pins, frame formats, registers, TAP and the test-mode map
- doc/design_review.rst: the review findings and the test or run for each
- runs/: the run table and a record of each run that decided something

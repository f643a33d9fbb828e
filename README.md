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

The picture is the routed chip of run 18 (commit ff69d17), Metal2 to Metal5: the
pad ring, the compressor's five macros in the north half, the restorer's five in
the south half, each stack with two 120 um pin channels, and the logic between and
beside the stacks.

## Status

The design is **not signed off**. The last complete sign-off is run 18 (runs/09,
commit ff69d17), which ended SIGNOFF FAIL with 17 checks passed; the table below
gives its figures where no later run is named. This pass (runs/10) changed the
routing, the ECO stage, the clock tree leaves, the grid, the fill, the shift
constraints, the forwarded clocks and the parser, and run 20 rebuilds the chip
from a clean checkout of 72e3ec7 with `make signoff`. Until its record lands in
runs/10, the figures of this pass come from run 19, a trial from synthesis on the
same flow before the RTL changes, and from trials on run 18's database, each named
in the table. signoff/pending lists every open item with its figure and cause.

**RTL freeze** is declared at commit 3836597, which holds the SRAMs idle in test
mode. Later RTL changes need a reason from a report, a review or a failing test.
Two have been made since: the forwarded clocks leave inverted (rtl/casarca.sv,
7a4e5d8), because run 18 kept only about 0.2 ns each side of the transmit window
and the reviewed plan centres it, and the parser marks a compressible frame whose
FCS overlaps its header as bad (rtl/hce_parser.sv, 8e668ed), because the model and
the RTL disagreed on it.

The measured area on run 18's routed database is 1.844 mm2 of cells and macros
(977,646 um2 of standard cells with the tree, repair buffers and antenna diodes, and
866,750 um2 of SRAM) in a 1650.24 x 2143.26 um core, 52.15%.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| line rate, both directions, 64-byte frames | 800 Mb/s | 800 Mb/s, no loss | bench test=workload, run 18, ff69d17 |
| compressor latency | 170 ns | 163 ns | bench, run 18 |
| BIST on all ten macros | 30,000 cycles | 2,872 cycles on the RTL and the final netlist, failing macro named through the TAP | bench test=bist and `scripts/bist_gate.sh`, run 18 |
| bench runs, RTL and both netlists | all pass | 18 of 18 on the RTL; gatesim passes every run on both netlists, test=tap_spi included | `signoff run`, run 18 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (survivors listed below) | `signoff run`, run 18 |
| line and branch coverage | 90% | 99.3% of lines, 98.9% of branches | `signoff run`, run 18 |
| protocol and pipeline models | no counterexample | pass (13 runs, the 9 with a guard removed fail as they must) | runs/01, 650a8b4; rerun at c06b286 |
| core utilization, routed | 52% | 52.15% (47.99% placed) | `scripts/check_targets.tcl`, run 18 |
| core aspect ratio | 1.3:1 | 1650.24 x 2143.26 um, 1.30 | run 18 |
| scan chains | 8, within 2% | 926 to 927 flops, 7 lockup latches, all eight shift clean on the final netlist | `scripts/scan_shift.sh`, run 18 |
| clock insertion, each clock pad | 3.5 ns | clk_core 2.04 ns, clk_sw 1.19 ns, clk_rd 1.02 ns, tck 1.36 ns (slow, extracted) | `scripts/layout_targets.tcl`, run 18 |
| clock skew, each domain | 0.6 ns | clk_core 0.19 ns, clk_sw 0.13 ns, clk_rd 0.12 ns, tck 0.02 ns per edge (0.75 ns across both edges) | `scripts/layout_targets.tcl`, run 18 |
| global route overflow | none before detailed routing | 0 | run 18 |
| detailed route, LVS | clean | run 18: 0 markers, LVS clean. Run 19: 0 markers with signals on TopMetal1 (3 after the antenna round), 0 after the ECO's second route. Run 20: 1 marker after the first route | `signoff run`, run 18; flow logs of runs 19 and 20 |
| hold buffers | under 8% of cell area | 2.28% (1,363 cells) | `scripts/layout_targets.tcl`, run 18 |
| scan nets | under 5% of routed wirelength | 4.55% | `scripts/layout_targets.tcl`, run 18 with the commit after it |
| setup after routing, slow corner | 0 ns | run 18: -2.611 ns on 198 endpoints (func). Run 19: -0.928 ns extracted after the first route with signals on TopMetal1, -0.097 ns after the ECO repair (flow extraction, before its second route). Run 20: -0.981 ns after the first route, -0.143 ns after the ECO repair (open until run 20 signs off) | `signoff run`, run 18; flow logs of runs 19 and 20 |
| `tdo`, all modes | 40% of TCK | -2.586 ns slow (listed miss of the plan) | `signoff run`, run 18 |
| transmit pins against the forwarded clocks | 4.5 ns setup, 1.0 ns hold | run 18: hold -0.051 ns at the fast corner on 4 pins. Run 20 after the tree, inverted forwarded clocks with the 0.3 ns high-time tolerance: worst 0.266 ns (slow setup), hold at least 0.341 ns (placement estimate) | `signoff run`, run 18; run 20 flow log |
| hold after routing | 0 ns | run 18: -0.058 ns on 6 state bank write-data pins (fast), -1.274 ns in shift on 74 cross-domain D paths. Shift exception on run 18: 74 misses to 6, all on chain-head SCD pins, which the flow now repairs. Run 20: +0.004 ns (fast, flow extraction, first route) | `signoff run`, run 18; scripts/shift_case.tcl; run 20 flow log |
| reset recovery | 0 ns | met | `signoff run`, run 18 |
| static IR drop at the workload | 1.6% per rail | not measured: the check stopped on 15 cells with no supply net (open, mended in e031572) | `signoff run`, run 18 |
| static IR drop, 1.25 x BIST and shift power | 2% per rail | run 18: BIST 3.89% on VDD and 1.56% on VSS. New grid on run 18's cells: BIST 1.45% and 1.09%, shift 0.32% and 0.27%, workload 1.35% and 1.07% (estimates from set activities) | `scripts/layout_targets.tcl`, run 18 and its grid trial |
| DRC | clean | run 18: 2,879 GFil.j markers. New fill on run 18's GDS: 0 markers in the fill rules and the whole front-end part of the extra-rule deck, density met; Pad.fR at the bond pads aside (not counted by sign-off) | `signoff run`, run 18; kit decks on the fill trial |
| four-state reset check, final netlist | no unknown control output | pass | `scripts/xcheck.sh`, run 18 |

The cell count after synthesis is 48,772 (36,682 without buffers) against the
30,000 estimate, mostly flop-based FIFOs (doc/spec.rst, Design).

## Known weaknesses

- The ECO round repairs on extracted parasitics, but a net that the resizer creates
  or joins has no extracted wires and is seen without any (EST-0027). In run 20's
  ECO round design repair still ran, and on run 19 it drove a 600 um SRAM address
  net from a single buf_1 (3.2 ns edge). The flow now repairs setup there by sizing
  and pin swaps only; that form was tried on run 19 only (runs/10).
- The ECO round routes the whole chip a second time (about 40 minutes with the
  antenna round), because an incremental route of the changed nets left the router
  about 200,000 markers, or 286 with every net rerouted on the old global routes.
- The global-route estimate gives long nets about 0.74 of their extracted
  capacitance and short nets up to twice theirs; no uniform scale fits, so repair
  before routing misses about 0.9 ns that the ECO round has to find.
- The lookup's result FIFO path (match bits into the decision logic) stays the worst
  setup path after the ECO repair (-0.1 to -0.15 ns in runs 19 and 20). The decision
  logic is not placed where the match bits meet.
- The transmit window now depends on the port clocks: their high time must stay
  within 0.3 ns of half the period and their edges within 0.8 to 1.2 ns
  (doc/interface.rst). Bits 0 to 3 pass the test-mode mux after their register and
  are the latest, which sets the slow-corner margin.
- The shift-mode exception and its proof both read the case-analysis value from the
  timer (sta::pin_sim_logic_value), so they are not independent.
- `tdo` misses by about 2.6 ns in tap mode, the plan's listed miss: its 30 mA pad
  takes 3.95 to 4.2 ns into 8 pF at the slow corner against the 3.7 ns that a
  falling-edge launch leaves inside 40% of TCK.
- The rtl check leaves out sw_txd[3:0] and rd_txd[3:0], which carry the chain ends
  in test mode. No hold of its [[inserted]] entry can keep test mode off in both
  designs without also keeping the TAP from loading BIST_RUN, so the low nibble of
  each transmit path is compared only by equiv.
- Two mutants survive, and no bench test can kill them: template bit 37 of slice 3
  stuck at 0 (the bit feeds both the stored template and the compare, and two
  templates that differ only there never share a CRC-32 signature), and an
  inverted BIST clear condition in the lookup hold (it moves one aging visit by a
  cycle while the receive paths are closed).
- A short frame of a new GTP-U flow whose FCS lands in the TEID learns an unrelated
  pending context, which only aging frees (doc/spec.rst, Compressible frames).
- Around resets and BIST, frames that start between the reopening of the receive
  paths and the end of the bench's window (about 0.4 us after a core reset, up to
  3 us after BIST done is read) may still be missing without a failure.
- Only 9 to 10 of the 28 VDD TopMetal2 straps per side reach the west and east ring.
- The GatPoly fill covers each Activ fill square whole, with 0.01 to 0.02 um of
  margin on the end cap, width and spacing rules.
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
| `make route` | Global route (with SRAM antenna diodes and fill cells) and detailed route, signals on Metal2 to TopMetal1 |
| `make eco` | Repair on extracted parasitics and a second route of the whole chip, taken only if it routes no worse than the first |
| `make finish` | Final database, DEF and netlist, GDS with seal ring and metal and active fill |
| `make signoff` | Every stage to GDS, then `signoff run` and the project's own checks below |
| `make handoff` | The hand-off views from the final database and sign-off folder, each read back by another tool (doc/integration.rst) |
| `make drop-maps` | Static drop maps of the worst scenario for each rail (`scripts/drop_maps.py`) |
| `make floorplan-picture` | The placed chip coloured by unit (doc/casarca_units.png) |
| `make report` | Timing of a stage (`REPORT_STAGE`), setup at the slow corner in func and tap, hold at the fast corner |
| `scripts/xcheck.sh` | Four-state reset simulation in Icarus: no control output unknown after reset |
| `scripts/scan_shift.sh` | Shift simulation through all eight chains of a netlist |
| `scripts/bist_gate.sh` | BIST through the TAP on a netlist, with good macros and with one faulted macro |
| `scripts/check_targets.tcl` | Floorplan and scan targets on a placed or routed database |
| `scripts/layout_targets.tcl` | Insertion and skew per clock, scan share of wirelength, hold-buffer share of cell area, static drop at 1.25 times the BIST and shift power |
| `scripts/shift_case.tcl` | Proof of the shift-mode hold exception: every named D pin's SCE is constant 1 under the shift case analysis |
| `scripts/unit_tests.sh` | The unit benches in tests/unit |
| `make model` | The two Murphi models (outside CI) |

`build/` is a link to a cache folder and holds every result. Nothing in it is
committed.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking and the derived sizes
- doc/interface.rst: pins, frame formats, registers, TAP and the test-mode map
- doc/integration.rst: notes for the team that takes the chip: views, pinout, board timing, timing per mode, power, test procedures
- doc/design_review.rst: the review findings and the test or run for each
- runs/: the run table and a record of each run that decided something

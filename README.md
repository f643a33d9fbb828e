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

The picture is the routed chip of run 21 (commit 8962fcb), Metal2 to Metal5: the
pad ring, the compressor's five macros in the north half, the restorer's five in
the south half, each stack with two 120 um pin channels, and the logic between and
beside the stacks. doc/casarca_units.png shows the placed cells by unit.

## Status

The design is **not signed off**, and release 1.0 is not made: the release needs
`make signoff` and `make handoff` from a fresh clone of the release commit to end
in a recorded run, and the flow changed after the last such run.

The last complete sign-off is **run 21**, `make signoff` from a fresh clone of
8962fcb with an empty build folder (runs/10). It ended SIGNOFF FAIL with 22 checks
passed: setup (-1.144 ns on 150 endpoints), recovery (-0.071 ns on 5), one shift
hold pin (-0.003 ns), `tdo` (the plan's listed miss), electrical (the south
stack's BIST enable and read nets), clock-pin slew (17 pins) and 5 antenna nets
stayed open, and the grid, ir and drc checks failed only because their pending
rows, which run 21 showed to pass, were still listed. DRC, LVS, the grid, IR at
the workload and every own script passed.

**Run 23** repeats the ECO stage, the GDS and the sign-off on run 21's routed
database (the stages before it unchanged in content) at 61401e7, whose ECO round
reads the extraction at the sign-off's capacitance spread, sizes up the drivers of
nets over a limit, buffers register clock pins over 160 ps, moves the clock of
registers short of setup by one buffer where that has room, and runs up to three
antenna rounds. Against run 21 it meets recovery and the antenna rule, cuts the setup
miss to -1.006 ns on 96 endpoints (TNS -22.4 ns against -69.0 ns), the slew
misses to 17 pins and the clock-pin slew misses to 8, and adds hold misses of
-0.013 ns on 3 to 4 scan inputs behind the new clock buffers (runs/10).
Run 23's sign-off ended SIGNOFF FAIL with 22 checks passed, DRC and LVS clean:
slack failed (setup, hold, `tdo`), electrical and clocks stayed open, and grid, ir,
antenna and drc failed only on pending rows of its commit that have nothing under
them (IR 0.40% on VDD and 0.35% on VSS at the workload). xcheck passed on its
netlist; its other own scripts had not ended when this status was written.

signoff/pending lists every open item with its figure and cause. `.ci/run`
passed on a fresh clone of 867b919 with an empty HOME (13.5 minutes), and again on
a clone with the ECO procedure merge of the next commit in place.

**RTL freeze** is declared at commit 3836597, which holds the SRAMs idle in test
mode. Later RTL changes need a reason from a report, a review or a failing test.
Two have been made since: the forwarded clocks leave inverted (rtl/casarca.sv,
7a4e5d8), because run 18 kept only about 0.2 ns each side of the transmit window
and the reviewed plan centres it, and the parser marks a compressible frame whose
FCS overlaps its header as bad (rtl/hce_parser.sv, 8e668ed), because the model and
the RTL disagreed on it.

The measured area on run 21's routed database is 1.840 mm2 of cells and macros
(973,094 um2 of standard cells with the tree, repair buffers and antenna diodes, and
866,750 um2 of SRAM) in a 1650.24 x 2143.26 um core, 52.02%, in a 2360.64 x
2853.90 um die (6.737 mm2).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| line rate, both directions, 64-byte frames | 800 Mb/s | 800 Mb/s, no loss | bench test=workload, run 21, 8962fcb |
| compressor latency | 170 ns | 163 ns | bench, run 21 |
| BIST on all ten macros | 30,000 cycles | 2,872 cycles on the RTL and the final netlist, failing macro named through the TAP | bench test=bist and `scripts/bist_gate.sh`, run 21 |
| bench runs, RTL and both netlists | all pass | 18 of 18 on the RTL; gatesim passes every run on both netlists, test=tap_spi included | `signoff run`, run 21 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (survivors listed below) | `signoff run`, run 21 |
| line and branch coverage | 90% | 99.27% of lines, 98.87% of branches | `signoff run`, run 21 |
| protocol and pipeline models | no counterexample | pass (13 runs, the 9 with a guard removed fail as they must) | runs/01, 650a8b4; rerun at c06b286 |
| core utilization, routed | 52% | 52.02% | `scripts/check_targets.tcl`, run 21 |
| core aspect ratio | 1.3:1 | 1650.24 x 2143.26 um, 1.30 | run 21 |
| die area (goal) | 6,740,000 um2 | 6,737,000 um2 | `signoff run`, run 21 |
| scan chains | 8, within 2% | 927 flops each, 7 lockup latches, all eight shift clean on the final netlist | `scripts/scan_shift.sh`, run 21 |
| clock insertion, each clock pad | 3.5 ns | clk_core 2.143 ns, clk_sw 0.784 ns, clk_rd 0.894 ns, tck 1.356 ns (slow, extracted) | `scripts/layout_targets.tcl`, run 21 |
| clock skew, each domain | 0.6 ns | clk_core 0.237 ns, clk_sw 0.118 ns, clk_rd 0.126 ns, tck 0.019 ns per edge (0.745 ns across both edges) | `scripts/layout_targets.tcl`, run 21 |
| clock-pin slew at typical | 150 ps | run 21: 17 pins over, up to 402 ps. Run 23: 8 pins, up to 161.7 ps, on the useful-skew buf_1 cells | `signoff run` |
| global route overflow | none before detailed routing | 0 | run 21 |
| detailed route, DRC, LVS | clean | run 21: 1 marker after the first route, 0 after the ECO's second route; routing, DRC (every deck) and LVS pass | `signoff run`, run 21 |
| antennas | no net over the ratio | run 21: 5 nets (210 to 589 against 200). Run 23: pass | `signoff run` |
| slew and capacitance | Liberty and SDC limits | run 21: 33 pins over slew (worst 3.70 ns at an SRAM BIST enable against 0.595 ns), 4 nets over capacitance. Run 23: 17 pins over slew (1.308 ns on the same nets), 4 nets over capacitance (576 fF against 500) | `signoff run` |
| hold buffers | under 8% of cell area | 2.16% (1,278 cells) | `scripts/layout_targets.tcl`, run 21 |
| scan nets | under 5% of routed wirelength | 4.58% | `scripts/layout_targets.tcl`, run 21 |
| setup after routing, slow corner | 0 ns | run 18: -2.611 ns on 198 endpoints. Run 21: -1.144 ns on 150 endpoints (func), the lookup's result FIFO path. Run 23: -1.006 ns on 96 endpoints (func; the sweep register to a compare SRAM enable through a hold delay cell), -0.699 ns in capture on the result FIFO path | `signoff run` |
| reset recovery | 0 ns | run 21: -0.071 ns on 5 endpoints (core reset fan-out). Run 23: met | `signoff run` |
| `tdo`, all modes | 40% of TCK | -2.578 ns slow, -0.476 ns typical (listed miss of the plan) | `signoff run`, run 21 |
| transmit pins against the forwarded clocks | 4.5 ns setup, 1.0 ns hold | pass at every corner, inverted forwarded clocks with the 0.3 ns high-time tolerance | `signoff run`, run 21 |
| hold after routing | 0 ns | run 21: every mode and corner met but shift at the fast corner, -0.003 ns on one chain-head SCD pin. Run 23: -0.013 ns on 3 to 4 scan inputs of BIST registers (func, shift, capture), behind the clock-pin slew buffers | `signoff run` |
| static IR drop at the workload | 1.6% per rail | 0.39% on VDD, 0.36% on VSS (138.9 mW at typical) | `signoff run`, run 21 |
| static IR drop, 1.25 x BIST and shift power | 2% per rail | BIST 1.28% on VDD and 1.10% on VSS, shift 0.29% and 0.31% (estimates from set activities) | `scripts/layout_targets.tcl`, run 21 |
| four-state reset check, final netlist | no unknown control output | pass | `scripts/xcheck.sh`, run 21 |

The cell count after synthesis is 48,651 against the 30,000 estimate, mostly
flop-based FIFOs (doc/spec.rst, Design).

## Known weaknesses

- The ECO round repairs on extracted parasitics, but a net that the resizer creates
  or joins has no extracted wires and is seen without any (EST-0027). The round
  therefore repairs setup, slew and capacitance by sizing and pin swaps, and adds
  buffers only for hold, clock-pin slew and useful skew, each beside its loads.
  A gate that has no stronger size on a long net stays as it is.
- The ECO round's hold repair sees the clock nets that the round itself adds
  without wires, and in run 23 left -0.013 ns behind them; it also put a 0.91 ns
  delay cell on a setup path to a compare SRAM enable (-1.006 ns).
- Sizing cannot hold the south stack's 670 um BIST enable and read nets to the
  macro's 0.595 ns: they need a buffer per macro in the channel.
- The ECO round routes the whole chip a second time (about 40 minutes with the
  antenna round), because an incremental route of the changed nets left the router
  about 200,000 markers, or 286 with every net rerouted on the old global routes.
- The global-route estimate gives long nets about 0.74 of their extracted
  capacitance and short nets up to twice theirs; no uniform scale fits, so repair
  before routing misses about 0.9 ns that the ECO round has to find.
- The lookup's result FIFO path (match bits into the decision logic) is the worst
  setup path: -1.144 ns in run 21. The ECO's second route, from scratch, made it
  0.41 ns slower than its repaired form on the first route's wires, so a repair
  that meets timing on one route does not carry over to the next. The decision
  logic is not placed where the match bits meet, and the weak gates on the stack
  crossings are not buffered before routing.
- Placement and global-route repair read the kit's nominal wire model, while the
  sign-off reads the slow corner at 1.12 times the extracted capacitance; only
  the ECO round reads that spread.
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
| `make eco` | Repair on extracted parasitics at the sign-off's capacitance spread (drivers sized for slew and capacitance, clock-pin slew buffers, setup by sizing and pin swaps, useful skew, hold), then a second route of the whole chip with up to three antenna rounds, taken only if it routes no worse than the first |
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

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

The design is **not signed off**. Run 18 (runs/09) rebuilt the chip with
`make signoff` from a clean checkout of ff69d17, from synthesis to a sealed, filled
GDS, ran `signoff run` with every check in all five modes at the slow, typical and
fast corners, and ran the project's own checks. Routing, LVS, gate-level simulation,
equivalence, the RTL comparison and reset recovery are clean, and the kit's DRC
decks find only fill markers (GFil.j). The run's verdict is SIGNOFF FAIL with 17
checks passed; what fails is listed by class in runs/09 and, with figures, in
signoff/pending, and the recorded figures are in runs/signoff.csv. The faults of
the flow and configuration that run 18 found are mended in e031572, fffa115,
0ad00b3 and 706ee13 and have not been rebuilt through the layout; their timing
and crossing parts were rerun on run 18's final database.

**RTL freeze** is declared at commit 3836597, which holds the SRAMs idle in test
mode. Later RTL changes need a reason from a report, a review or a failing test.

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
| detailed route, LVS | clean | 0 markers, LVS clean | `signoff run`, run 18 |
| hold buffers | under 8% of cell area | 2.28% (1,363 cells) | `scripts/layout_targets.tcl`, run 18 |
| scan nets | under 5% of routed wirelength | 4.55% | `scripts/layout_targets.tcl`, run 18 with the commit after it |
| setup after routing, slow corner | 0 ns | -2.611 ns on 198 endpoints (func), the match bits that go round the macro stack (open); -3.337 ns in run 18 before the chain-head bound | `signoff run`, run 18 and its timing rerun with this commit's SDC |
| `tdo`, all modes | 40% of TCK | -2.586 ns slow (listed miss of the plan) | `signoff run`, run 18 |
| transmit pins against the forwarded clocks | 4.5 ns setup, 1.0 ns hold | setup met; hold -0.051 ns at the fast corner on 4 pins (open) | `signoff run`, run 18 |
| hold after routing | 0 ns | -0.058 ns on 6 state bank write-data pins (fast); -1.274 ns in shift on 74 cross-domain D paths (open) | `signoff run`, run 18 |
| reset recovery | 0 ns | met | `signoff run`, run 18 |
| static IR drop at the workload | 1.6% per rail | not measured: the check stopped on 15 cells with no supply net (open, mended in e031572) | `signoff run`, run 18 |
| static IR drop, 1.25 x BIST and shift power | 2% per rail | BIST 3.89% on VDD (open) and 1.56% on VSS, shift 0.91% and 0.35%, estimates from set activities | `scripts/layout_targets.tcl`, run 18 with this commit's feed points |
| DRC | clean | 2,879 GFil.j markers (GatPoly fill over Activ fill without its end cap, open); every other deck clean, Pad.fR at the bond pads aside (not counted by sign-off) | `signoff run`, run 18 |
| four-state reset check, final netlist | no unknown control output | pass | `scripts/xcheck.sh`, run 18 |

The cell count after synthesis is 48,772 (36,682 without buffers) against the
30,000 estimate, mostly flop-based FIFOs (doc/spec.rst, Design).

## Known weaknesses

- Nets that cross a macro stack go round its end, because signals route on Metal2
  to Metal5 and the macros block Metal1 to Metal4. Their extracted load is up to
  twice the global-route estimate, which hides the setup miss until after routing.
  A trial with TopMetal1 open to signals brought the worst of these paths from
  -2.1 to -1.06 ns and routed with 17 markers (runs/09); it is not in the flow yet.
- Electrical: 50 SRAM input pins exceed the macro's 0.595 ns slew limit at the slow
  corner and two nets their capacitance limit; 31 BIST registers see a clock-pin
  slew of 287 ps at typical against 150 ps; two Metal3 nets break the antenna ratio
  after the antenna round (runs/09).
- The GatPoly and Activ fills lie on independent lattices, and 2,879 GatPoly squares
  overlap an Activ square without the 0.18 um end cap (GFil.j).
- flow/eco.tcl repairs on extracted parasitics but is not part of `make`: its
  incremental detailed route stops on jogs that the router wrote at off-grid pins
  (DRT-1010).
- The Liberty checks a scan flop's scan and data inputs whatever its scan enable.
  The chain heads' scan inputs get a written 10 ns bound outside shift, and the
  cross-domain D paths still fail hold in shift.
- The estimated static drop at 1.25 times the BIST power is 3.89% on VDD, worst on
  the west side of the macro column, with 12 VDD feed points against 25 for VSS.
- `tdo` misses by about 2.6 ns in tap mode, the plan's listed miss: it launches on
  the falling TCK edge and needs both pads' delays inside 3.7 ns.
- The rtl check leaves out sw_txd[3:0] and rd_txd[3:0], which carry the chain ends
  in test mode, so the low nibble of each transmit path is compared only by equiv.
- Two mutants survive: template bit 37 of slice 3 stuck at 0, which no CRC-32 match
  in the bench exposes, and an inverted BIST clear condition in the lookup hold.
- A setup frame whose body ends before its profile's header is complete is stored
  and acknowledged by the reference model, and dropped without an ack by the RTL.
  The specification does not settle it, and our compressor never sends one.
- Around each reset and BIST run the bench accepts any whole frame for a few
  microseconds, and its far end stores and forwards link frames with their
  original spacing. The bench does not check what the chain ends carry on
  sw_txd[3:0] and rd_txd[3:0] in test mode.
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

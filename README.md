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

![Placed chip](runs/casarca_place.png)

The picture is the placed chip of run 14 (RTL b8faf2a, flow 1d894d7): the pad
ring, the compressor's five macros in the north half with their two 120 um
channels, the restorer's five in the south half, and the logic between and beside
the stacks.

## Status

The design is **not signed off**. The RTL, the chip bench and the protocol models
are complete and pass, and the chip is placed on its floorplan with its clock
tree. Routing, GDS and the sign-off run in every mode are the next work, and the
known misses are listed in signoff/pending. RTL freeze has not been declared.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| line rate, both directions, 64-byte frames | 800 Mb/s | 800 Mb/s, no loss | bench test=workload, 7c589da |
| compressor latency | 170 ns | 163 ns | bench test=workload, 7c589da |
| BIST on all ten macros | 30,000 cycles | 2,872 cycles, failing macro named | bench test=bist, 7c589da |
| bench runs | all pass | 12 of 12 (18 of 18 items) | `signoff run --only bench`, 7c589da |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff run --only mutants`, 7c589da |
| protocol and pipeline models | no counterexample | pass (13 runs, the 9 with a guard removed fail as they must) | runs/01, 650a8b4; rerun at c06b286 |
| core utilization at placement | 52% | 51.7% (55.3% after the tree) | runs/05, 9532f27 |
| core aspect ratio | 1.3:1 | 1586.88 x 2063.88 um, 1.30 | runs/05, 9532f27 |
| scan chains | 8, within 2% | 926 to 927 flops, 7 lockup latches (`scripts/check_targets.tcl`); all eight shift clean in `scripts/scan_shift.sh` | runs/05, 9532f27 |
| placed WNS, func, slow corner | within 0.375 ns | -2.48 ns (open) | runs/05 |
| WNS after the tree, core paths | 0 ns | -1.81 ns (open) | runs/05 |
| `tdo`, tap mode | 40% of TCK | -2.52 ns (listed miss of the plan) | runs/05 |
| clk_core insertion and skew | 3.5 ns, 0.6 ns | 3.23 ns, 0.95 ns (open) | runs/05 |
| hold, fast corner | 0 ns | core +0.05 ns, transmit pins -0.88 ns (open) | runs/05 |
| DRC and LVS on the final GDS | clean | not run | - |
| static IR drop | 2% per rail | not run | - |

The cell count at `HDR_BYTES` = 64 is 49,554 (36,911 without buffers) against
the 30,000 estimate, mostly flop-based FIFOs (doc/spec.rst, Design).

## Known weaknesses

- Three mutants survive the bench: a stuck template bit that both the compare and
  the learn write see (no CRC-32 collision can show it), a BIST hold released early
  during the clearing sweep, and a restorer learning flag that needs a setup frame
  followed at once by a waiting type byte while the restorer stalls.
- Around each reset and BIST run the bench accepts any whole frame for a few
  microseconds, and its far end stores and forwards link frames with their
  original spacing. A deliberate radio receive FIFO overrun is not provoked.
- The radio receive backlog limit leaves one FIFO entry of margin in the worst
  case (63 of 64), as derived in doc/spec.rst.
- The default quiet time (about 1 ms) is an estimate of the link round trip.
- The four-state reset check and the scan shift simulation ran on the RTL and
  the placed netlist of run 05, not yet on a routed netlist.
- Unit benches in tests/unit run with `scripts/unit_tests.sh`, outside CI.

## Using it

The tools are the installed `signoff` command (the project's sign-off), Yosys
with its slang frontend, OpenROAD, Verilator, Icarus Verilog, KLayout and, for
`make model`, the Debian package rumur.

| Command | What it does |
|---|---|
| `make ci` | The test command (what `.ci/run` calls): lock, design, bench and mutant checks of `signoff`, the flow through global placement with its own checks, `signoff run --early` and the floorplan and scan target check |
| `make cts` | Synthesis, floorplan with pad ring and power grid, scan insertion, placement and clock tree into `build/casarca/` |
| `make report` | Timing of the placed and clock-tree stages, slow and fast corner |
| `scripts/xcheck.sh` | Four-state reset simulation in Icarus: no control output unknown after reset |
| `scripts/scan_shift.sh` | Shift simulation through all eight chains of the placed netlist |
| `make model` | The two Murphi models (outside CI) |
| `make signoff` | Every stage to GDS, then `signoff run` and the project's own checks |

`build/` is a link to a cache folder and holds every result. Nothing in it is
committed.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking and the derived sizes
- doc/interface.rst: pins, frame formats, registers, TAP and the test-mode map
- doc/design_review.rst: the review findings and the test or run for each
- runs/: the run table and a record of each run that decided something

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

The picture is the routed chip of run 100 (commit 3291e1a), Metal2 to Metal5:
the pad ring, the compressor's five macros in the north half, the restorer's
five in the south half, each stack with two pin channels (the compressor's
second 140 um, the others 120 um), and the logic between and beside the stacks.
doc/casarca_units.png shows the placed cells by unit.

## Status

**The chip is not signed off: `tdo`, the plan's listed miss, is open; run 100's
layout passes every other check.** Run 100 is `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of 3291e1a with an empty build folder,
followed by `make handoff`.

9385eb9 holds an ack-only frame back until the builder's output register and the
radio transmit FIFO are empty. Before it, an ack that came due while the builder
wrote a long frame could queue behind that frame's tail and delay the next setup
frame to 170.017 ns with the radio clock 100 ppm slow (design review 18,
runs/24). The new cases in `test=latency` fail on the old RTL and pass on the
new one. The new RTL placed so that the compressor's pin channel between the
state bank and template bank 2 ran short of tracks (53-minute first route,
-6.947 ns at the first extraction), and 3291e1a widens that channel from 120 to
140 um (design review 85). Run 100's first route then took 7.8 minutes to 0
markers, and its first extraction read -1.080 ns, which the ECO round closed.

The sign-off's line was `SIGNOFF OPEN casarca (not signed off): 28 passed;
open: slack`. The bench (18 of 18), gate-level simulation (24 of 24 on both
netlists), equivalence, crossings (19 of 19), mutants, coverage, DRC on every
deck, LVS, antennas, grid, IR, routing and the remaining groups pass. Setup
closes at +0.1352 ns (the parser's `tags[1]` to `lk_req_signature[12]`, slow
corner) and hold at +0.0511 ns (fast corner) in every mode. Open: `tdo`,
-2.557 ns slow and -0.469 ns typical, the plan's listed miss (signoff/pending).
xcheck, scan shift, BIST on the final netlist, check_targets and layout_targets
passed on run 100's final database, and the sign-off wrote its figures to
runs/signoff.csv. `make handoff` read every hand-off view back (`HANDOFF
PASS`), and `.ci/run` passed on a fresh clone of 3291e1a with an empty HOME.

The table gives run 100's figures except where a row names another run. Commits
after 3291e1a change the README, the run records, the pending list's `tdo` row,
the picture and the test column of design review 85 only. signoff/pending lists
every open item with its figure, cause and attempts. doc/integration.rst carries
run 32's tables (run 40 repeats them), not renewed since.

**RTL freeze** is declared at commit 3836597, which holds the SRAMs idle in test
mode. Later RTL changes need a reason from a report, a review or a failing test,
and each has its case and test in doc/design_review.rst: the inverted forwarded
clocks (7a4e5d8), the parser's FCS overlap (8e668ed), the repairs of review
items 73 to 79 (9659e6a to 70c42a8), the restorer's wait for room (db29e88,
item 83) and the ack-only frame's wait for the radio transmit FIFO (9385eb9,
item 18).

The measured area on run 100's final database is 1.900 mm2 of cells and macros
(1,033,664 um2 of standard cells with the tree, repair buffers and antenna
diodes, and 866,752 um2 of SRAM) in a 1650.24 x 2143.26 um core, 53.73%, in a
2360.64 x 2853.90 um die (6.737 mm2). The cell count after synthesis is 52,025
in the sign-off (52,053 in the synthesis report) against the 30,000 estimate,
mostly flop-based FIFOs (doc/spec.rst, Design).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| line rate, both directions, 64-byte frames | 800 Mb/s | 800 Mb/s, no loss | bench test=workload, run 100 |
| delivery from the radio without loss | the interface's pace rule | pairs of every profile, pace cases of 0xB and 0x7 (59 and 57 cycles ahead), two random streams at the rule's limits (129 link frames at 60 cycles ahead), and 600 switch frames at line rate looped back (at most 44 cycles ahead): nothing refused | bench test=admission, run 100 |
| compressor latency | 170 ns | 159.9 ns from the launch of the last header byte, without pads (about 165 ns with them, estimate) | bench test=latency and test=workload, run 100 |
| BIST on all ten macros | 30,000 cycles | 2,872 cycles on the RTL and the final netlist, failing macro named through the TAP | bench test=bist and `scripts/bist_gate.sh`, run 100 |
| bench runs, RTL and both netlists | all pass | 18 of 18 on the RTL; gatesim 24 of 24 on both netlists | `signoff run`, run 100 |
| mutants | 85% of all, 70% of control | 29 of 30 (96.7%), 18 of 20 (90%) (survivors listed below) | `signoff run`, run 100 |
| line and branch coverage | 90% | 99.31% of lines, 98.92% of branches | `signoff run`, run 100 |
| protocol and pipeline models | no counterexample | pass (13 runs, the 9 with a guard removed fail as they must) | runs/01, 650a8b4; rerun at c06b286 |
| core utilization, routed | 52% | 53.73% on the final database (band 50 to 54%) | `scripts/check_targets.tcl`, run 100 |
| core aspect ratio | 1.3:1 | 1650.24 x 2143.26 um, 1.30 | `scripts/check_targets.tcl`, run 100 |
| die area (goal) | 6,740,000 um2 | 6,737,000 um2 | `signoff run`, run 100 |
| scan chains | 8, within 2% | 978 flops each, 7 lockup latches, all eight shift clean on the final netlist (1,956 shifts) | `scripts/scan_shift.sh`, run 100 |
| clock insertion, each clock pad | 3.5 ns | clk_core 2.134 ns, clk_sw 1.072 ns, clk_rd 0.810 ns, tck 1.356 ns (slow, extracted) | `scripts/layout_targets.tcl`, run 100 |
| clock skew, each domain | 0.6 ns | clk_core 0.229 ns, clk_sw 0.127 ns, clk_rd 0.120 ns, tck 0.019 ns per edge (0.812 ns across both edges) | `scripts/layout_targets.tcl`, run 100 |
| clock-pin slew at typical | 150 ps | pass, every clock pin | `signoff run`, run 100 |
| global route overflow | none before detailed routing | 0 | run 100 |
| detailed route, DRC, LVS | clean | 0 router markers, LVS match, DRC passes every deck | `signoff run`, run 100 |
| antennas | no net over the ratio | pass | `signoff run`, run 100 |
| slew and capacitance | Liberty and SDC limits | pass: no SRAM pin over slew, no net over 500 fF | `signoff run`, run 100 |
| fanout | 8 | pass, every pin | `signoff run`, run 100 |
| hold buffers | under 8% of cell area | 2.31% (1,458 cells) | `scripts/layout_targets.tcl`, run 100 |
| scan nets | under 5% of routed wirelength | 4.81% | `scripts/layout_targets.tcl`, run 100 |
| setup after routing, slow corner | 0 ns | +0.1352 ns (the parser's `tags[1]` to `lk_req_signature[12]`) | `signoff run`, run 100 |
| reset recovery | 0 ns | met, +0.483 ns at the slow corner | `signoff run`, run 100 |
| `tdo`, all modes | 40% of TCK | **miss**: -2.557 ns slow, -0.469 ns typical (listed miss of the plan) | `signoff run`, run 100 |
| transmit pins against the forwarded clocks | 4.5 ns setup, 1.0 ns hold | pass at every corner, inverted forwarded clocks with the 0.3 ns high-time tolerance | `signoff run`, run 100 |
| hold after routing | 0 ns | +0.0511 ns in every mode, fast corner | `signoff run`, run 100 |
| static IR drop at the workload | 1.6% per rail | 0.31% on VDD, 0.24% on VSS (142.1 mW at typical) | `signoff run`, run 100 |
| static IR drop, 1.25 x BIST and shift power | 2% per rail | BIST 1.16% on VDD and 1.24% on VSS, shift 0.30% and 0.31% (estimates from set activities) | `scripts/layout_targets.tcl`, run 100 |
| four-state reset check, final netlist | no unknown control output | pass | `scripts/xcheck.sh`, run 100 |

## Known weaknesses

- The ECO round repairs on extracted parasitics, but a net that the resizer creates
  or joins has no extracted wires and is seen without any (EST-0027). The round
  therefore repairs setup, slew and capacitance by sizing, and adds buffers for
  hold, clock-pin slew and useful skew beside their loads; a gate with no stronger
  size on a setup path, and a heavy net whose driver has none, get a buffer beside
  the driver (8192ac4), whose wires only the later passes read.
- TopMetal1 runs on 3.28 um tracks with its straps widened by blockages for the
  global routes (a9e97bc). The ECO round's incremental global route counts no usage
  of the routes it loads from disk (probe 75); the round holds the gaps' used
  tracks against it (2324a9a), but one gap over the compare template 2 and 3
  macros still holds 8 guides for 7 tracks after the repair (runs 80 and 81, probe
  78). Runs 67, 73, 80 and 81 routed clean; runs 64 and 66 stalled there (design
  review 71).
- The ECO round's guarded hold repair put delay cells in front of three compare
  state SRAM write data pins at the macro's centre, 280 to 320 um from the pins, on
  a hold view that the shift-mode hold round after it then changed; in runs 32 and
  40 they cost 0.65 to 1.12 ns of setup and three of the five slew misses. The
  round's hold repair also sees the clock nets that it adds without wires, and the
  hold misses (-0.019 ns) are scan inputs held to 0.05 ns in its view. The later
  round that placed these cells beside their pins and checked them again (7be66d2
  to 699b118) fixed the cell's own stage but read worse over all in trials 38, 39
  and 42, and is not in the flow (runs/13, runs/14). A pi model per corner from
  each changed net's spanning tree brings the round's view of A_DIN[55] to 0.497
  ns of slew (sign-off 0.715 ns), but the scan inputs only to +0.05 to +0.19 ns of
  hold (sign-off -0.019 ns), since the split clock nets route round the macros at
  two to three times that length (design review 65); it is not in the flow.
- The ECO round routes the whole chip in detail again (its detailed route took 7.9 to 11.0 minutes a pass in run 100, 134.5 minutes in run 66),
  along the global routes that its repair leaves; a reroute of the changed nets
  alone stops on off-grid jogs at macro and pad pins (trial 41). Its incremental
  global route can still send a changed clock net round a macro stack that the
  first route crossed on TopMetal1 (trials 54 and 59, design review 66); the
  cause is not found. Its incremental global route counts no usage of the first
  route's wires (probe 75); the round makes up for that in the strap gaps over
  the macro stacks (above) and nowhere else. Nothing in the flow bounds the route's time but its 30
  rounds a pass.
- Probes 55 and 61, and probes 75 and 76, in runs/probes repeat the same few lines
  of session set-up, as records of what was run.
- The global routes now use layer values fitted to the kit's extraction of run
  48's route (`flow/rc.tcl`, from `scripts/rc_fit.py`): long nets get 1.05 times
  and short nets 0.72 times their extracted capacitance (with the platform's
  values 1.45 and 0.59). The fit rests on one route of this design, and placement
  and the tree keep the platform's wire model. Not yet through a sign-off run.
- The match bits into the lookup's decision logic make the worst setup paths:
  -1.144 ns in run 21, and in run 32 -1.124 ns to the state SRAM's write data and
  -0.725 ns to the result FIFO (capture). The ECO's second route, from scratch,
  made the result FIFO path 0.41 ns slower in run 23 than its repaired form on the
  first route's wires, so a repair that meets timing on one route does not carry
  over to the next. The decision
  logic is not placed where the match bits meet, and the weak gates on the stack
  crossings are buffered only in the ECO round (8192ac4). In run 100 the first
  extraction read -1.080 ns, which the ECO round repaired, and its worst setup
  path (+0.1352 ns) runs inside the parser.
- Placement and the tree read the platform's wire model, while the sign-off reads
  the slow corner at 1.12 times the extracted capacitance; the global routes (since
  e9cf242) and the ECO round read that spread.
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
- Three mutants survive, and no bench test was found to kill them: template bit 37
  of slice 3 stuck at 0 (the bit feeds both the stored template and the compare,
  and two templates that differ only there never share a CRC-32 signature), an
  inverted BIST clear condition in the lookup hold (it moves one aging visit by a
  cycle while the receive paths are closed), and the same condition stuck at 1 in
  the logic of rx_close: the ports' core_ready also waits for both
  clearing sweeps, so the mutant reopens them at most one core cycle early, which
  no rule of the interface fixes to the cycle.
- A short frame of a new GTP-U flow whose FCS lands in the TEID learns an unrelated
  pending context, which only aging frees (doc/spec.rst, Compressible frames).
- Around resets and BIST, frames that start between the reopening of the receive
  paths and the end of the bench's window (about 0.4 us after a core reset, up to
  3 us after BIST done is read) may still be missing without a failure.
- Only 9 to 10 of the 28 VDD TopMetal2 straps per side reach the west and east ring.
- The GatPoly fill covers each Activ fill square whole, with 0.01 to 0.02 um of
  margin on the end cap, width and spacing rules.
- A link frame that finds fewer than 80 bytes free in the switch transmit FIFO
  waits at its type byte while the radio receive path (a 64-entry async FIFO
  and a 32-entry core-side extension) keeps its bytes, and is refused only when
  the switch port is not accepting or more than 36 bytes wait behind it. The
  delivery carried without loss is a pace rule (doc/interface.rst, Frame gaps:
  at most 60 cycles ahead of the pace of `sw_tx`), derived in doc/spec.rst
  (Delivery carried without loss) with 9 bytes to spare against the limit of 36
  and a worst case of 90 of 96 entries. The top bench tests it with pairs of
  every profile, the pace cases of 0xB and 0x7, two random streams of 64 to
  1518-byte frames with about 40% of the link frames at the rule's 60 cycles,
  and the chip's own line-rate output looped back (600 frames, at most 44
  cycles ahead). The looped-back test leaves out two-tag TCP (0xA, derived at
  48 cycles) and runs the radio clock 4.2 ns behind the switch clock, the phase
  at which the old restorer lost frames; at the bench's usual 1.8 ns it lost
  none. No test runs the rule with the port clocks offset.
- A held link frame waits as long as the switch port accepts. If the switch
  clock stops with the port out of reset, the frame stays held until the radio
  path passes 36 bytes, or for good if the radio is quiet too.
- The BIST status order (fail and map final before done, running falling after
  it) is checked in the BIST unit bench. The top-level bench reads every capture
  but cannot split the bits in zero-delay simulation, and a metastability model of
  the TAP's status synchronizer was only run in a copy of the bench outside the
  repository, since the bench may not reach inside the design.
- A receive port whose clock stops in the middle of a frame holds BIST_RUN in its
  drain until the clock runs again.
- The spi_miso multicycle fault lay in the constraint alone, so no bench test can
  fail on the RTL for it. The sign-off timing of spi_miso with the multicycle of
  two is its check, and the SPI slave asserts the two-cycle hold.
- The sign-off bench takes twelve runs, so the latency, admission and BIST hazard
  tests share runs with profiles, bursts and the faulted-macro BIST run. The
  twelve took 22.8 s of the 40 s allowed in run 85's sign-off, 7.5 s of it in
  bursts,admission (32.6 s on a more loaded machine).
- The radio driver of the bench drives at the falling edge, which with the 10.001
  ns period of the latency test is 0.5 ps past the 5.0 ns input budget.
- The default quiet time (about 1 ms) is an estimate of the link round trip.
- Unit benches in tests/unit run with `scripts/unit_tests.sh`, outside CI.
- The layout does not repeat exactly from one build to the next, even on one
  host at one thread count, and each ECO pass's route moves near-critical paths
  by up to about 0.1 ns. A clean build of c2baad3 on two other hosts ended at
  -0.076 ns (the compressor state macro's A_DIN[61]), where this host's builds
  passed. Every ECO pass now reads its own route, and passes 4 and 5 repair
  what the third pass's route lost. On this host no build from an empty folder
  has left a miss for them, so their repair is shown only on a first-pass
  database (trial 89, runs/23), and the other hosts' layouts were not built
  again here. A miss that passes 4 and 5 do not close goes to the sign-off.
  Run 96 repeated trial 95's first eleven router rounds exactly, and run 100
  repeated trial 99's first route, each at 8 threads from the same inputs.
- The ECO round's clock-pin slew buffers look at register clock pins only; the
  lockup latches' gates are kept short by the tree step alone (b9fb4d8).
- The compressor's channel between the state bank and template bank 2 was widened
  to 140 um after one placement of the RTL of 9385eb9 left it short of tracks
  (trial 95, runs/24). The width was judged on one placement of each floorplan
  (trial 95 at 120 um, trial 99 and run 100 at 140 um), and no width between
  them was tried.
- The ack-only cases of `test=latency` use untagged IPv4/UDP flows and the radio
  clock at 10.001 ns. Tagged and tunnelled profiles, the radio clock at 10.000
  ns and a short frame that is already compressed are not swept. The bench's
  130 ns bound on an ack-only frame's start is 4 ns above the largest seen
  (126.0 ns), and the builder unit bench's FIFO model has no synchronizer lag.

## Using it

The tools are the installed `signoff` command (the project's sign-off), Yosys
with its slang frontend, OpenROAD, Verilator, Icarus Verilog, KLayout and, for
`make model`, the Debian package rumur.

| Command | What it does |
|---|---|
| `make ci` | The test command (what `.ci/run` calls): the lock, design, bench, mutant and coverage checks of `signoff`, the flow through global placement with its own checks, `signoff run --early` and the floorplan and scan target check |
| `make cts` | Synthesis, floorplan with pad ring and power grid, scan insertion, placement and clock tree into `build/casarca/` |
| `make route` | Global route (with SRAM antenna diodes and fill cells) and detailed route, signals on Metal2 to TopMetal1 |
| `make eco` | Repair on extracted parasitics at the sign-off's capacitance spread (drivers sized for slew and capacitance, a buffer at each SRAM pin still over 0.45 ns, clock-pin slew buffers, setup by sizing alone (no pin swaps), useful skew, hold repair that keeps delay cells off setup paths), then a second route of the whole chip with up to three antenna rounds and up to three reroutes of the nets that router markers name, and a read of setup and hold on its own extracted wires; a pass is taken only if it routes no worse than the database it started from and closes setup and hold or misses them by no more than that database. `make eco2` and `make eco3` run the same round again, each on the wires of the pass before; `make eco4` and `make eco5` run it only where the pass before left a setup or hold miss, with setup aimed 0.1 and 0.15 ns ahead and buffers for weak gates |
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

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

The picture is the placed chip of the run named below (pad ring, the compressor's
five macros in the north half and the restorer's five in the south half).

## Status

The design is **not signed off**. The RTL, the chip bench and the protocol models
are complete and pass. The chip is placed on its floorplan; clock tree, routing,
GDS and the sign-off run in every mode are the next work. RTL freeze has not been
declared.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| line rate, both directions, 64-byte frames | 800 Mb/s | 800 Mb/s, no loss | bench test=workload, d1cae7f |
| compressor latency | 170 ns | 163 ns | bench test=workload, d1cae7f |
| BIST on all ten macros | 30,000 cycles | 2,872 cycles, failing macro named | bench test=bist, d1cae7f |
| bench runs | all pass | 11 of 11 (17 of 17 items) | `signoff run --only bench`, d1cae7f |
| mutants | 26 of 30, 14 of 20 | not yet judged | see signoff/pending |
| placed WNS, `clk_core`, func, slow corner | within 0.375 ns | see runs/ | runs/index.rst |
| `tdo` in tap mode | 40% of TCK | listed miss | runs/index.rst |
| utilization, aspect ratio, pads, chains | 52%, 1.3:1 | see runs/ | `scripts/check_targets.tcl` |
| setup and hold, every mode, both corners | 0 ns | not run | - |
| DRC and LVS on the final GDS | clean | not run | - |
| static IR drop | 2% per rail | not run | - |

## Using it

The tools are the installed `signoff` command (the project's sign-off), Yosys
with its slang frontend, OpenROAD, Verilator, Icarus Verilog, KLayout and, for
`make model`, the Debian package rumur.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design and bench checks of `signoff`, mutants, the flow through global placement, `signoff run --early` and the floorplan and scan target check |
| `make place` | Synthesis, floorplan with pad ring and power grid, scan insertion and placement into `build/casarca/` |
| `make model` | The two Murphi models (outside CI) |
| `make signoff` | Every stage to GDS, then `signoff run` and the project's own checks |

`build/` is a link to a cache folder and holds every result. Nothing in it is
committed.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking and the derived sizes
- doc/interface.rst: pins, frame formats, registers, TAP and the test-mode map
- doc/design_review.rst: the review findings and the test or run for each
- runs/: the run table and a record of each run that decided something

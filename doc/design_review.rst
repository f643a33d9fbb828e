=========================
Casarca-HCE design review
=========================

The plan was reviewed against the requirements in three passes: ordinary
operation, then limits, errors and mode changes, then budgets. Each finding
below was shown with a concrete failing case, and the plan was fixed before
design work. The second table holds six cases that the fixed plan had to
settle. Bench results are from commit faa04b7 (all eleven runs pass). Runs
marked planned have not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Two GTP-U tunnels that differ only in TEID share one template (38
       static bytes against 32) and are restored with the wrong TEID.
     - serious
     - Implied bytes are not stored, at most 32 bytes are stored, the rest is
       carried.
     - test=profiles (pass)
   * - 2
     - After a core reset a stale ACK(7,1) of flow X acknowledges flow Y on
       the same slot and generation, and Y is restored with X's header and a
       good FCS.
     - serious
     - Acks carry a 16-bit check of the stored template. A core reset empties
       the ack queues and sweeps both state banks.
     - message model (pass, counterexample 3 without the check), test=review
       stale-ack case (pass)
   * - 3
     - With the reverse direction idle, acks never leave and the far flow
       stays in setup frames.
     - serious
     - One ack per setup frame received. Ack-only frame after 112 core cycles
       without a carrier.
     - test=workload (one-way) (pass)
   * - 4
     - A compressed frame behind a longer setup frame waits for the link and
       leaves at 192.5 ns (232.5 ns for two-tag TCP).
     - serious
     - Latency counts from the later of the last header byte and the end of
       the previous link frame's gap. Pads and arbitration are in the 145 ns
       budget.
     - test=workload, FIGURE compress_latency_ns (pass)
   * - 5
     - An ack reads at e and aging at e+1, so a lookup ready at e+2 reads at
       e+4.
     - minor
     - At most one non-lookup operation in flight.
     - pipeline model (pass, counterexample 7 without the rule), test=review
       (pass), lookup unit bench
   * - 6
     - A frame arriving 56 cycles after a core reset waits about 200 cycles
       for the clearing sweep.
     - serious
     - The sweep is part of the core reset, and no receive path accepts a
       frame until it ends.
     - test=resets (pass)
   * - 7
     - ``tdo`` launched on the falling TCK edge has 3.7 ns but needs about
       5.2 ns.
     - serious
     - None within the requirement. Fastest pad, flop at the pad, kept as a
       listed miss with its figure.
     - sign-off of the routed chip: tdo misses by 2.56 ns at the slow corner
       (runs/08)
   * - 8
     - A burst of compressed frames every 36 radio cycles overflows the
       switch-bound FIFO in the middle of the third frame.
     - serious
     - Average radio rate stated. The restorer drops whole frames at the type
       byte when room is short, never part of a frame.
     - test=bursts (pass)
   * - 9
     - A frame with a bad input FCS is restored with a fresh good FCS at the
       far end.
     - serious
     - Link CRC inverted on a bad input FCS, output FCS inverted on a bad link
       CRC, nothing stored or acknowledged from a bad link frame.
     - test=errors (pass)
   * - 10
     - ``A_BIST_EN`` changes while lookups access the macros, loading
       BIST_STATUS drops the request, and BIST leaves contexts overwritten.
     - serious
     - Request synchronized, lookups and aging stopped, enables held low two
       cycles around each change, result held, both sweeps after BIST.
     - test=bist (pass), ``scripts/bist_gate.sh`` on the clock-tree netlist
       (pass), bist-mode sign-off of the routed chip (setup fails on the lookup
       compare, as in func, runs/08)
   * - 11
     - The IPv4 total length is unknown at the frame start, so a padded TCP
       ACK gets the wrong length, and a 1518-byte frame would need about
       11,800 flops of buffer.
     - serious
     - Total length always carried, lengths and checksum derived at the frame
       start, padding passed through.
     - test=profiles (pass)
   * - 12
     - With the two switches 200 ppm apart, back-to-back frames back up a
       whole frame after about 5,000 frames.
     - serious
     - The switch transmitter shortens its gap to 16 cycles above a FIFO
       watermark.
     - test=offset (pass)
   * - 13
     - Output setup slack is about 1 ns, not several, once hold delay is
       added at the fast corner.
     - minor
     - Plan corrected, output delay comes from fast-corner hold repair only.
     - func-mode sign-off of the routed chip at all three corners: transmit
       pins meet setup and miss hold by 1.1 ns at the fast corner (runs/08)

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Case
     - Severity
     - Rule
     - Covered by
   * - 14
     - Recomputed length and checksum fields would change legal frames (IPv4
       fragments, UDP length not equal to total length - 20, bad IPv4
       checksum).
     - serious
     - The parser sends such frames raw.
     - test=profiles (pass)
   * - 15
     - A room check against the whole frame length would drop every long
       frame.
     - serious
     - Admission by worst growth: free space of at least 80 bytes at the type
       byte (53 bytes of growth, 20 of gap, 7 of margin).
     - test=bursts (pass)
   * - 16
     - Two flows that differ only in profile share a context.
     - serious
     - The profile is in the signature, in the check and in the lookup
       compare.
     - message model (pass, counterexamples 4 and 5 without it),
       test=profiles (pass)
   * - 17
     - A reset of one clock domain alone leaves the FIFO halves out of step.
     - serious
     - Both FIFO halves reset together, released when both sides are ready,
       and traffic resumes at a frame start.
     - test=resets (pass)
   * - 18
     - An ack-only frame started during a switch frame delays its compressed
       frame past 170 ns.
     - serious
     - No ack-only frame starts while a switch frame is being received, or
       while a link byte waits in the builder's output register or the radio
       transmit FIFO. Any remaining wait counts inside 170 ns.
     - test=latency (ack due behind a long link frame's tail, radio clock
       100 ppm slow), test=workload (pass)
   * - 19
     - BIST_RUN during traffic cuts frames and leaves stale acks.
     - serious
     - BIST closes both receive paths at frame boundaries, drains, empties
       the ack queues and reopens after both sweeps.
     - test=bist (pass)

The protocol models then found two more cases, which changed the
architecture and were reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - Two core resets inside one link round trip: a stale ack acknowledges a
       relearned context while a setup frame of another flow on the same slot
       and generation is still on the link, and frames are restored with the
       wrong header.
     - serious
     - Quiet time (QUIET register) after each clearing sweep, during which
       every frame is raw.
     - message model (pass, counterexample 1 without it), test=resets
       (pass)
   * - 21
     - A slot's generation wraps while an old ack is still on the link, with
       the same result.
     - serious
     - Aging time rule: 8 x (AGING.limit - 1) x 256 x AGING.interval core
       cycles above the link round trip, AGING.limit at least 2.
     - message model (pass, counterexample 2 without it), test=aging
       (pass)
   * - 22
     - A radio transmit start threshold of 16 bytes holds UDP and GTP-U
       compressed frames until about 178 ns after the last header byte.
     - serious
     - The radio transmitter starts on the first byte. The builder writes
       every byte of a link frame in consecutive core cycles, reading only
       the carried runs of a compressed header, so it cannot underrun.
     - test=workload, FIGURE compress_latency_ns (pass)
   * - 23
     - A burst of compressed frames arrives faster than the restorer expands
       them, and the 64-entry radio receive FIFO overruns in the middle of a
       frame, so partial frames with a bad FCS reach ``sw_tx``.
     - serious
     - A link frame is admitted only with at most 16 bytes waiting behind its
       type byte, besides the 80 free bytes on the switch side. The worst
       case is 63 of 64 entries.
     - test=bursts (pass), unit bench of the restorer
   * - 24
     - The switch transmitter shortened its gap only above a fill of 64,
       but the room check refuses frames above a fill of 48, so a fast far
       switch loses frames before any short gap is sent.
     - serious
     - Watermark at a fill of 32.
     - test=offset (pass, 0 room drops in 400 frames)

The transmit window of the routed chip (run 18) led to a changed plan: the
forwarded clocks leave inverted, with their delay on the clock. The plan and its
arithmetic were reviewed against the requirements by one reviewer who had no part
in it, before it was built. The verdict was to accept it with changes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Finding
     - Severity
     - Fix or reason for none
     - Covered by
   * - 25
     - The forwarded edge now comes from the port clock's fall, so every
       nanosecond of high-time error moves setup and hold margin by a
       nanosecond in opposite directions, and no duty cycle is stated.
     - blocking
     - The interface allows a high time within 0.3 ns of half the period.
       The constraints add 0.3 ns to the setup and hold uncertainty from
       each port clock to its forwarded clock.
     - run 21 transmit pins at both corners (pass, runs/10)
   * - 26
     - The input pad's fall delay grows by about 0.53 ns per ns of board
       edge, which no longer cancels between data and clock.
     - blocking
     - The interface holds the port clock edges to 0.8 to 1.2 ns, and the
       constraints time the clock pins with that range.
     - run 21 transmit pins at both corners (pass, runs/10)
   * - 27
     - The forwarded clock's own high time falls to about 38% of the period.
     - should fix
     - Stated in the interface. Far-end pulse width is for the board team to
       confirm.
     - doc/interface.rst (Port timing)
   * - 28
     - The slow-corner margin is set by the data spread, of which bits 0 to
       3 behind the test-mode mux are the latest, not by the chain ratio.
     - should fix
     - Not done in this release: moving the mux ahead of the output register
       is an RTL change of the port units. Listed as a weakness.
     - README (Known weaknesses)
   * - 29
     - Falling-edge launch was rejected on today's spread, which registers at
       the pads would shrink.
     - should fix
     - The comparison rests on cost alone now: the inverted clock needs two
       cells and no half-cycle path or falling-edge scan flops.
     - runs/10 (Transmit window)
   * - 30
     - In shift the scan outputs are timed against the inverted forwarded
       clock's edge at 20 ns, and the tester is not told where to strobe.
     - should fix
     - The interface states that the scan outputs are timed against the
       forwarded rising edge in shift as well.
     - run 21 shift-mode output timing (runs/10)
   * - 31
     - The margins are placement estimates, and routing is where run 18 lost
       its hold margin.
     - should fix
     - The 0.1 ns hold allowance of the chain choice is kept. The routed
       figures come from the sign-off run.
     - run 21 (runs/10)
   * - 32
     - When the receive clock stops low the transmit clock idles high, and
       its first edge is a fall.
     - note
     - Stated in the interface.
     - doc/interface.rst (Port timing)

The second full pass (run 18) and the work after it gave the findings below. Each
has its fix or reason for none, and the run or test that covers it. Run 21 is the
closure pass from a clean checkout, and run 23 its ECO stage again with the fixes
that run 21 showed (runs/10).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Finding
     - Severity
     - Fix or reason for none
     - Covered by
   * - 33
     - Nets that cross a macro stack go round its end, because signals route
       on Metal2 to Metal5, and the match bits miss setup by 2.6 ns.
     - serious
     - Signals route on Metal2 to TopMetal1, with Metal4 blocked over every
       SRAM so that no net drops into the gaps between its supply pins.
     - run 19 (0 router markers), run 21 setup (-1.144 ns, runs/10)
   * - 34
     - The ECO round's incremental route stops on non-orthogonal jogs at the
       SRAM and pad pins (DRT-1010), which no macro placement can avoid
       because the SRAM pin pitch is no multiple of the Metal2 pitch.
     - serious
     - The round routes the whole chip again from global routing and is a
       stage of ``make``. A round that routes worse than the first route is
       not taken.
     - run 19 (extracted setup -0.928 to -0.097 ns by the repair), run 21 (0
       markers after the second route)
   * - 35
     - The global-route estimate gives long nets only 0.74 of their
       extracted capacitance and short nets up to twice theirs.
     - serious
     - No uniform scale fits (x 1.35 reads -1.59 ns where extraction reads
       -0.93 ns). The ECO round repairs on extraction. A per-layer fit is
       left open.
     - runs/10 (Global-route parasitics against extraction)
   * - 36
     - In shift the Liberty checks hold at D of scan flops that load SCD, and
       74 cross-domain paths miss it.
     - serious
     - Shift mode cuts hold from registers to D of the flops whose SCE it
       holds at 1. The ports keep their hold checks, and the flow repairs
       them against the 0 ns shift minimum.
     - scripts/shift_case.tcl (7,414 pins, fails on a bad copy), run 21
       shift hold (one chain-head SCD pin at -0.003 ns)
   * - 37
     - The chain heads' scan inputs miss their 10 ns bound outside shift by
       0.35 to 0.84 ns, because a 5 ns input budget and the shift hold delay
       do not fit in the port period.
     - minor
     - Those eight pins are bounded by the 40 ns shift period, the only mode
       that samples them.
     - run 21 setup, path delay group (pass)
   * - 38
     - 50 SRAM inputs exceed the macro's 0.595 ns slew limit, and two nets
       their capacitance limit, after routing.
     - serious
     - The ECO round sizes up the drivers of nets over a limit on extracted
       parasitics (entry 48).
     - run 21 electrical (33 pins, 4 nets), run 23 electrical
   * - 39
     - 31 BIST registers see a clock-pin slew of 287 ps at typical, because
       their leaf buffers stayed beside the clock gate, up to 420 um away.
     - serious
     - Leaf buffers move to their registers, and leaves over 150 um are
       split.
     - run 21 clocks (17 pins, up to 402 ps; entry 51)
   * - 40
     - 15 don't-touch cells had no supply net, so grid and ir could not run.
     - serious
     - Their supply pins are tied before they are marked don't-touch.
     - run 21 grid and ir (pass)
   * - 41
     - Static drop at 1.25 x BIST is 3.89% on VDD: rail ends beside the macro
       column fed from one side, and north and south VDD pad straps short of
       the ring.
     - serious
     - Edge straps on TopMetal1, patches to the ring, VSS stubs onto the pad
       rail.
     - run 21 ir (0.39% VDD, 0.36% VSS at the workload) and
       scripts/layout_targets.tcl (1.28% and 1.10% at 1.25 x BIST, estimates)
   * - 42
     - GatPoly fill crosses Activ fill without its end cap (2,879 GFil.j).
     - serious
     - GatPoly fill only over Activ fill, with the cap.
     - kit fill rules on run 18's GDS (0), run 21 drc
   * - 43
     - Two mutants survive: template bit 37 of slice 3 stuck at 0, and the
       inverted BIST clear condition in the lookup hold.
     - minor
     - No test can kill the first: the bit feeds both the stored template and
       the compare, and two templates that differ only there never share a
       CRC-32 signature. The second only moves one aging visit by a cycle
       while the receive paths are closed. Both stay listed.
     - signoff mutants (29 of 30, 19 of 20)
   * - 44
     - The model and the RTL disagree on a compressible frame whose FCS
       overlaps the end of its header.
     - serious
     - Such a frame is handled as one with a bad FCS in the parser and the
       model (doc/spec.rst, Compressible frames).
     - test=errors (pass), parser unit bench (fails on the old parser)
   * - 45
     - Around each reset and BIST run the bench accepts any whole frame for a
       few microseconds.
     - serious
     - The specification states which frames may be lost (Resets, BIST). The
       bench compares every other frame byte for byte, and a lost frame may
       only be missing or a correct prefix without a good FCS or CRC.
     - test=resets, bist, corners, tap_spi (pass; fail with
       +corrupt_in_window)
   * - 46
     - The rtl check compares no bit of sw_txd[3:0] and rd_txd[3:0].
     - minor
     - No hold of the sign-off's [[inserted]] entry can keep test mode off in
       both designs without also keeping the TAP from loading BIST_RUN, since
       the test-mode register has no name in the RTL as read. Listed as a
       weakness.
     - README (Known weaknesses)
   * - 47
     - ``tdo`` misses by about 2.6 ns, because the 30 mA pad alone takes 3.95
       to 4.2 ns into 8 pF at the slow corner against the 3.7 ns that a
       falling-edge launch leaves inside 40% of TCK.
     - minor
     - The TAP's output registers sit on the first row inside the pad on a
       short TCK branch, and tck and tdo are adjacent. It stays a listed miss.
     - run 21 tap mode (-2.578 ns slow, -0.476 ns typical)
   * - 48
     - The south stack's BIST enable and read nets (670 um each) were left on
       single buf_1 drivers: 3.70 ns at the macro pins against 0.595 ns, and
       two nets over capacitance.
     - serious
     - The ECO round sizes up the driver of every net over a slew or
       capacitance limit on the extracted wires, a step at a time, aiming at
       450 fF, and then gives each SRAM input pin still over 0.45 ns a buffer
       of its own beside the pin (57 in trial 26).
     - run 21 electrical (fail, 3.70 ns); run 23 electrical (fail, 1.308 ns:
       sizing alone leaves the wire's own delay); release run 27 (fail,
       3.433 ns: its ECO round was not taken, finding 56); release run 32
       (fail, 5 pins of the compare state macro, up to 0.715 ns, three of
       them behind the round's own endpoint delay cells, finding 59; no
       south-stack BIST pin over the limit)
   * - 49
     - The ECO round read the extraction nominal at both corners, where the
       sign-off reads 1.12 times the capacitance at the slow corner and 0.88
       times at the fast one: -0.671 ns against the sign-off's -1.144 ns.
     - serious
     - The round reads a copy of its extraction for each corner with the
       capacitance scaled so.
     - run 21 (both figures), run 23 ECO log (-1.569 ns extracted at the
       spread before repair)
   * - 50
     - The ECO round's second route, from scratch, made the worst path 0.41 ns
       slower than its repaired form on the first route's wires.
     - serious
     - Registers of the lookup's result FIFOs, whose launched paths have over
       2.9 ns to spare, get their clock up to one buffer later (useful skew);
       the structural fix (decision logic placed where the match bits meet, and
       buffering of the weak gates on the stack crossings before routing) is
       not made.
     - run 23 setup (capture, result FIFO path: -1.144 to -0.699 ns)
   * - 51
     - 17 register clock pins over 150 ps at typical, up to 402 ps, on a
       670 um branch net of the tree and behind the BIST clock gate.
     - serious
     - The ECO round buffers register clock pins over 160 ps at the slow
       corner beside the registers, and its useful-skew buffers are buf_2.
     - run 21 clocks (17 pins, 402 ps); run 23 clocks (8 pins, 161.7 ps, on
       the useful-skew buf_1 cells); release run 27 (17 pins, 342.7 ps, no
       ECO round); release run 32 (pass, with the ECO round taken)
   * - 52
     - One antenna round in the ECO stage left 5 nets over the ratio.
     - serious
     - Up to three rounds of repair and reroute.
     - run 21 antenna (fail); run 23 antenna (pass)
   * - 53
     - Recovery at the core reset's register ``core_ready`` misses by
       0.071 ns: the reset fans out through a chain of buf_1 cells.
     - serious
     - The ECO round's timing repair sizes up the reset fan-out buffers.
     - run 21 slack (fail); run 23 slack (met, +0.295 ns, after sizing);
       release run 27 (fail, -1.089 ns, no ECO round); release run 32 (met)
   * - 54
     - The ECO round's clock-pin slew buffers moved the BIST registers' clock,
       and the hold repair that followed saw the new clock nets without wires
       (EST-0027): -0.013 ns on 3 to 4 scan inputs.
     - serious
     - The data and scan inputs of registers behind the round's own clock
       buffers are held to 0.1 ns of hold, with a delay cell in front of the
       endpoint.
     - run 23 slack (fail); release run 32 slack (fail, -0.019 ns on 5 scan
       inputs: a restorer template 1 read register and the BIST read-stage
       registers, held to 0.05 ns in the round's view before its second
       route) (runs/12)
   * - 55
     - The ECO round's hold repair put a 0.91 ns delay cell on the sweep
       register's fan-out, on a setup path to a compare SRAM enable that then
       misses by 1.006 ns.
     - serious
     - Guarded hold repair: a delay cell in front of logic with under 0.3 ns
       of setup through it is taken out, and the hold miss gets a delay cell
       in front of its endpoint instead.
     - trial 26 and run 27's ECO log (a dlygate4sd3_1 with -0.206 ns of setup
       through it taken out); release run 32 (the enable path is no longer
       among the worst; the guarded repair's endpoint cells cost the state
       SRAM's write data pins their setup instead, finding 59)
   * - 56
     - The release run's ECO round ended its second route on one TopMetal1
       short (two markers) against the first route's one, and by its own rule
       was not taken: the GDS was made from the first route, without the
       round's repairs and with the first route's short (routing and LVS
       fail).
     - critical
     - The router runs up to 30 rounds instead of 10 in both stages
       (finding 58). The ECO round also takes out the wires of the signal
       nets that router markers name and routes them again, up to three
       times, with an antenna check each time.
     - run 27 routing and lvs (fail); trial on run 27's rejected database
       (0 markers, 0 antenna nets); release run 32 routing and lvs (pass,
       0 markers in both routes, the ECO round taken)
   * - 57
     - The compare state SRAM's write data pin A_DIN[55] has setup and hold
       windows that overlap by about 0.15 ns: with a dlygate4sd2_1 in front
       of it, -0.144 ns of hold at the fast corner and 0.290 ns of setup at
       the slow one. No delay cell closes it.
     - serious
     - Withdrawn as stated: a fresh session of the repaired database on the
       same extraction reads +0.140 ns of hold at A_DIN[55] with the delay
       cell and +0.057 ns without it, so no overlap stands in the final
       netlist; the round's view is finding 59.
     - trial 26 and run 27's ECO log; trial 31 and a fresh session of its
       database (runs/12)
   * - 58
     - The kit's TopMetal1 track pitch, 2.28 um, is below the layer's width
       plus spacing (1.64 + 1.64 um), so neighbouring tracks cannot both
       carry wires, and the router was stopped after 10 rounds while still
       converging: release run 27's routes ended on TopMetal1 shorts.
     - serious
     - The router runs up to 30 rounds. Tracks at 3.28 um were tried and not
       taken: global routing then put 754 gcell crossings on TopMetal1
       instead of 4,790 and read -0.296 ns of setup instead of -0.004 ns.
     - trial 30; release run 32 routing and lvs (pass: 0 markers after 9, 13,
       8, 18 and 6 rounds); trial 35's ECO route still ended on 3 TopMetal1
       spacing markers after three marker reroutes (runs/12)
   * - 59
     - The ECO round's guarded hold repair put a dlygate4sd2_1 in front of
       the compare state SRAM's A_DIN[54], A_DIN[55] and A_DIN[60] on a hold
       view (-0.144 ns at A_DIN[55], from the sweep register) that a fresh
       session of the saved database on the same extraction does not show
       (+0.140 ns with the cell, +0.057 ns without). After the second route
       those pins have 0.50 to 0.64 ns of hold, miss setup by 0.65 to
       1.12 ns, and are over the macro's slew limit.
     - critical
     - Open. The shift-mode hold repair that follows the guarded repair added
       one delay cell that fixed the sweep register's path for all three pins
       (trial 36). Commits 7be66d2 to 699b118 took each endpoint cell out again
       after that round where its endpoint kept its target, and placed a macro
       pin's cell beside the pin; at A_DIN[55] that took the cell's stage from
       0.840 to 0.403 ns (trial 42), but trials 38, 39 and 42 of that round read
       worse over all (finding 61), and f358858 puts the round back to
       release 1.1's.
     - trial 31 (slack at the three pins after each repair step); release
       run 32 slack and electrical (fail), run 40 (open, every miss under its
       pending row); trial 36 (two of the
       three cells taken out); trial 37 stopped in its antenna reroute
       (runs/12); trials 38 and 39 (runs/13); trial 42 (runs/14)
   * - 60
     - The ECO round's second route is made from a new global route, so nets
       the repair did not touch come out other than on the extraction it
       repaired on: run 32 read -1.124 ns after routing where the round's
       own view read -0.467 ns after repair (0.290 ns at the worst pin).
     - serious
     - Fixed in 757d42b: the round routes the chip again in detail along the
       global routes that its repair's incremental global route leaves. The same
       repair read -0.405 ns routed that way against -1.085 ns after a new global
       route (trial 54); run 53's sign-off read -0.453 ns (run 40: -1.124 ns).
       Before the TopMetal1 fixes of findings 61 and 62, routing on the first
       route's global routes had left 742 markers after 10 rounds (trial 33), and a 0.3 ns sizing
       margin read -2.138 ns after routing (trial 35); neither is taken. A fix
       round that reroutes only the nets it changed stops on the off-grid jogs
       at macro and pad pins (DRT-1010), and with those nets rerouted as well
       the router routes every net again against the old wires (390,853
       markers after its first round, trial 41). Critical nets first in the
       round's global route (-critical_nets_percentage 10) left the detailed
       router's TopMetal1 wire where it was (trial 43: 31,066 um against run
       40's 31,055 um; trial 44: 13,716 um as in trial 42).
     - release run 32 slack (fail), run 40 slack (open); trials 33 and 35 (runs/12);
       trials 41, 43 and 44 (runs/14); trial 54 and run 53 (runs/16)
   * - 61
     - The nets that cross a macro stack on TopMetal1 in one route go round the
       stack end in the next. In trial 42 the match bit ``template_match[3]``
       lost its 288 um TopMetal1 crossing and grew from 483 to 1,070 um, and
       two SRAM address nets lost theirs (1.18 and 1.14 ns of slew): 0.94 ns
       of setup at the result FIFO. The detailed router's TopMetal1 wire was
       48,644 um in the first route, 31,055 um in run 40's ECO route and
       13,716 um in trial 42's. The kit's TopMetal1 tracks are 2.28 um apart,
       under the layer's width plus spacing (3.28 um), and the flow's 0.5
       adjustment leaves the global router half of them.
     - critical
     - Open. With TopMetal1 tracks at 3.28 um and no adjustment, global
       routing of the first route's netlist used the layer on 11,190 gcell
       edges instead of 4,569, without overflow, and read -0.059 ns of setup
       at global route instead of -0.479 ns; routed in detail, that netlist
       reached 0 markers with 79,857 um of TopMetal1 instead of 48,644 um and
       read -1.353 ns instead of -1.569 ns (trial 45). The flow's own first route with those tracks (commit
       3596d32) stood at 133 markers after eight rounds, TopMetal1 shorts and
       spacing most of them (trial 46), and commit 7ed2b4d took the tracks out
       again until those markers are cleared at their cause. Their cause
       (finding 62) is fixed in a9e97bc, which brings the 3.28 um tracks back:
       run 48's first route reached 0 markers in seven rounds with 63,583 um
       of TopMetal1.
     - trial 42 (path and net reads), trials 45 and 46 and the global-route probes
       (runs/14); trials 47 and 48, run 48 (runs/15)
   * - 62
     - The global router takes from TopMetal1's capacity only the tracks that
       a 10 um strap covers, while a wire on a 3.28 um track must also keep
       the layer's 1.64 um spacing to the strap: it counted about 8.5 usable
       tracks in each 27.8 um gap where the detailed router finds 7, and
       packed the BIST and control nets that cross the compare stacks near
       x = 1,160 um into one gap (trial 46's 133 markers, all in that column).
     - critical
     - Fixed in a9e97bc: for the global routes only, every TopMetal1 supply
       shape in the core gets a blockage that widens it by spacing plus half a
       width; the blockages are removed before detailed routing. TopMetal1
       resources 144,540 to 120,700 (probe 48); run 48's first route reached
       0 markers.
     - trial 47 (marker read), probe 48, run 48 (runs/15)
   * - 63
     - The global-route estimate uses the platform's wire values, which put
       Metal5 at 0.086 fF/um where the kit's extraction of the routed chip
       gives 0.196 fF/um, and every routing layer at 1.4 to 5.8 times its
       extracted resistance. On run 48's netlist the estimate read -0.066 ns
       where extraction read -1.426 ns, so repair at global route left the
       long nets that decide setup alone.
     - critical
     - Fixed in e9cf242 and f91c890, not yet through a sign-off run:
       ``flow/rc.tcl``, generated by ``scripts/rc_fit.py`` from a fit over
       44,245 routed nets, sets the fitted values per corner with the
       sign-off's spread. The estimate of the same netlist reads -1.292 ns;
       trial 50 (global route and first route with them) read -0.653 ns
       extracted at the first route against run 48's -1.426 ns, and -1.085 ns
       after its ECO round, whose second route gives most of the gain back
       (finding 60).
     - fit and estimates on run 48's databases, trial 50 (runs/15)
   * - 64
     - The ECO round's marker reroute rerouted only the nets that a marker
       names, on the same global routes, so they came back where they were:
       run 48's round kept two TopMetal1 shorts at a macro's top edge through
       three reroutes and was not taken, which would have sent the first
       route, with its one antenna net, to the GDS.
     - serious
     - Open. Since 2e61876 every signal net with a wire within 15 um of a
       marker is rerouted too. That reached 0 markers from run 48's rejected
       database (82 nets, trial 51b), but inside run 49's round the same nets
       came back to 2 and then 3 markers in three reroutes, and the round was
       again not taken. Cause: the round's detailed route ran against the
       TopMetal1 strap spacing blockages, which were still in place at its pin
       access (a marker named an obstruction at a blockage edge that the
       database no longer held); 123db13 takes them off before pin access,
       not yet through a routed result (trial 52 did not finish). Since then
       every round routed to 0 markers: trials 54, 59, 60, 62, 63 and run 53's
       round (runs/16). Closed by run 53.
     - run 48's ECO log, trials 51 and 51b, run 49 (runs/15); run 53 (runs/16)
   * - 65
     - A net that the ECO round creates, or whose pins it changes, loses its
       extracted wires, and the round judges it on pin loads alone: run 40's
       round read A_DIN[55] at 0.06 ns of slew where the sign-off read
       0.715 ns, and the BIST scan inputs behind its clock-slew buffers at
       +0.12 to +0.28 ns of hold where the sign-off read -0.019 ns.
     - serious
     - Open. A pi model per corner from each such net's spanning tree brings
       A_DIN[55] to 0.497 ns but the scan inputs only to +0.05 to +0.19 ns,
       because the split clock nets route round the macros at two to three
       times the spanning-tree length; trial 49 (that model and a second
       repair pass after legalization) was stopped before its route. Pin swaps
       do the same (probe 61, runs/16): sizing with swaps read -0.384 to
       -0.000 ns in the view, sizing alone -0.305 ns, the route -0.399 ns.
       bd23ae2, not yet through a sign-off: setup repaired by sizing alone,
       and a second pass repairs on the first pass's own wires (trials 62 and
       63: hold +0.048 and +0.050 ns, setup -0.371 and -0.394 ns, own read).
     - probe on run 40's ECO database, trial 49 (runs/15); probe 61, trials
       60, 62 and 63 (runs/16)
   * - 66
     - A clock net that the ECO round changes is routed again by its
       incremental global route, which can take it round a macro stack that
       the first route crossed on TopMetal1: in trial 54,
       clknet_8_68_0_clk_core_regs went from 1,360 um (658 um of TopMetal1) to
       1,658 um on Metal2 to Metal4, the restorer template 1 macro's clock came
       0.15 ns later, and its write data missed hold by 0.097 ns, while the
       round's hold repair had seen the first route's wire.
     - serious
     - Open, cause of the detour not found: opening the clock range to
       TopMetal1 in the round did not change it (trial 59, -0.096 ns). The
       second pass of bd23ae2 repairs hold on the rerouted wire (trial 60:
       +0.038 ns, own read). Run 53 did not show it (hold -0.0017 ns).
     - probes 56 to 58, trials 54, 59 and 60 (runs/16)
   * - 67
     - The shift round's hold repair stops at the scan-in pads (RSZ-3009), so
       a chain head's scan input that misses hold in shift is left: run 53
       read -0.0098 ns on two chain heads behind sw_rxd[0], driven by buf_16
       cells in the don't-touch chain-head delay.
     - serious
     - Closed, bd23ae2: where the round's shift repair stops, each
       don't-touch cell that drives a chain head's scan input short of hold
       steps through the delay cells while its loads keep 0.3 ns of setup and
       1 ns of slew (probe 63: -0.0063 to +0.149 ns and +0.0064 to +0.172 ns).
       Run 67's sign-off: hold met in every mode, +0.0497 ns worst in shift at
       the fast corner.
     - run 53 hold (open), probe 63, trial 63 (runs/16), run 67 (runs/18)
   * - 68
     - The setup miss of run 53 sits on gates with no stronger size in the kit
       (xnor2_1 into 84 fF, and3_2 into 183 fF, nand4_1 and o21ai_1 into 35
       fF), and the ECO round repaired setup by sizing alone.
     - serious
     - Closed, 8192ac4: the first pass buffers such gates beside their outputs
       where a path is short of 0.05 ns (six gates on run 53's database).
       Run 67's sign-off: setup met in every mode at both corners but the
       plan's listed tdo miss.
     - probes 65 and 68, run 66 (runs/17), run 67 (runs/18)
   * - 69
     - A net over the capacitance limit whose driver is already the strongest
       buffer is left: net2183, a buf_16 with 2,360 um of wire, 514.4 fF in
       run 53.
     - minor
     - Closed, 8192ac4: a repeater halfway between the driver and the centre
       of the loads, in both passes. Run 67's sign-off: no net over 500 fF.
     - probe 65, run 66 (runs/17), run 67 (runs/18)
   * - 70
     - The ECO round's detailed route of the whole chip did not finish in
       runs 64 and 66: run 66's first pass ended 30 rounds at 10 markers
       over the compare template 2 macro in the gap between a VDD and a VSS
       TopMetal1 strap (9 on TopMetal1, one Metal5 short), and its antenna round stayed at 14 to 23 markers.
       Run 53's route of a similar repair converged in 17 rounds.
     - serious
     - Cause found in part (finding 71): after the repair the incremental
       global route had 8 guides through that gap, which holds 7 TopMetal1
       tracks (probe 70). Run 67 (a08797e) routed both passes clean (8 and 28
       rounds) with the same 8 guides there, its detailed route laying one net
       outside the gap; that the router gets out of this each time is not
       shown. Runs 73 and 80 (runs/19) routed both passes clean too, run 80
       with the gap reservations of finding 71 (one gap still over by one).
     - runs 64 and 66 (runs/17), probe 70 and run 67 (runs/18), runs 73 and
       80 (runs/19)
   * - 71
     - The ECO round's incremental global route puts more nets through a gap
       between two TopMetal1 straps than the gap has tracks, and writes no
       congestion report: 5 gaps over the macro stacks held 8 guides for 7 tracks after
       run 66's repair, none in the first route (probe 70). Blockages one
       track wider beside the straps (a08797e) left the same 5 gaps.
     - serious
     - Open in part. Cause found: started on a database read from disk, the
       incremental global route counts no usage of the routes it loads (probe
       75: 44 gcell edges of demand after one register moved, against 443,829
       after a route in the same session; read_guides does not give it either,
       probe 76), so the repair's nets see every other net's tracks as free.
       2324a9a gives each gap over a macro a blockage, for the round's global
       route only, over as many tracks as the first route's guides use there,
       and drops a08797e's wider blockages. Trial 77 and run 80: over-full gaps
       after the repair 6 -> 2 (the compare template 2 and 3 gap, 8 guides in
       7 tracks, probe 78), both passes routed to 0 markers in 8 to 14 rounds.
       Earlier: trial 69 (a guide move out of full gaps, not in the flow) ended
       at 1 marker in that gap; trial 71's second pass at 4 TopMetal1 shorts
       there.
     - probe 70, trial 69, trial 71 (runs/18); probes 75, 76 and 78, trial
       77, runs 80 and 81 (runs/19)
   * - 72
     - The ECO round's macro pin round buffers only the SRAM pins over its
       aim and sizes drivers before it, so a pin left on the net keeps a
       driver that now also drives the new buffers: run 67's sign-off read
       A_BIST_DIN[18] of the restorer template 3 macro at 0.672 ns on a buf_1
       whose five other SRAM pins the second pass had buffered.
     - minor
     - Closed, 2324a9a: the round sizes the driver of each net whose SRAM
       pins it buffered up to the buffer's strength (trial 74: 12 drivers, no
       SRAM pin over in an own read that reads run 73's pin at the sign-off's
       0.672 ns). Run 80's sign-off: every slew and capacitance item passes.
       Trial 71 (every SRAM pin of such a net buffered, not in the flow) had
       cleared it in an own read, but its route was not taken.
     - run 67, trial 71 (runs/18); trial 74, runs 73, 80 and 81 (runs/19)
   * - 73
     - Untagged GTP-U (profile 0x3) stores 30 bytes ending with the TEID, so
       the two zero pad bytes of its template follow the header's end and
       hold the lookup request two core cycles: 171.4 to 174.5 ns from the
       launch of the last header byte to the first link byte in RTL alone,
       against 170 ns. Untagged UDP (0x1) lost one cycle the same way.
     - serious
     - 70c42a8: a second pair of signature and check registers runs two zero
       bytes ahead of the stream, the pad slots are cleared at frame start,
       and every profile requests its lookup three cycles after its last
       header byte. Signatures, checks and templates are unchanged.
     - parser unit bench (request cycles per profile: 0x1 4 -> 3, 0x3 5 ->
       3), test=latency (run in profiles,latency)
   * - 74
     - The testbench measured compressor latency from the capture edge of
       the last header byte, 10 ns after the specification's reference (its
       launch edge), so its figure read 10 ns low.
     - serious
     - The bench drives each switch byte 4.0 ns after its launch edge and
       measures from that edge, reports the worst per profile, and checks
       every frame against 170 ns plus its wait for the link.
     - test=latency, test=workload (FIGURE compress_latency_ns)
   * - 75
     - Pairs of compressed link frames at the 8-cycle minimum gap: the
       restorer stops reading while it emits header bytes that are not
       carried, so the second frame found more than 16 bytes waiting and was
       refused (160 of 360 frames). The limit also missed the verdict,
       commit and FCS cycles, so a burst overran the 64-entry FIFO mid-frame
       and a refused frame was counted as a link CRC error.
     - serious
     - A 32-entry FIFO in the core domain extends the radio receive path to
       96 entries, and a frame is admitted with up to 36 bytes waiting (worst
       case 90 of 96). The interface states the delivery carried without
       loss. A 128-entry async FIFO was tried first and left the placed
       utilization at 50.04%, outside its band.
     - restorer unit bench (pairs of every profile, bursts), test=admission
       (run in bursts,admission)
   * - 76
     - BIST closed the parser and restorer at once but the ports only after
       their synchronizer, so a frame admitted just before the close was cut
       (an 18-byte raw link frame with an inverted CRC) or waited through the
       run and was dropped with a nack.
     - serious
     - The engine closes the ports first and drains until both ports report
       every admitted frame gone (a flag synchronized back into the core),
       the core-side FIFOs are empty and the consumers idle.
     - BIST and port unit benches, test=bist_hazards (entry part)
   * - 77
     - A core reset during March C- cleared A_BIST_EN on the edge after an
       access, and the clearing sweeps drove A_MEN during the reset.
     - serious
     - A_BIST_EN clears two edges after the reset from a flop without the
       asynchronous reset, and the sweeps wait while BIST is selected.
     - BIST unit bench, test=bist_hazards (reset part, the macro model's
       assertion)
   * - 78
     - BIST_STATUS could capture done with fail not yet set for a failing
       die, because done and fail changed on the same core edge and cross
       into TCK through separate synchronizers.
     - serious
     - Fail and the map are final at least two core cycles before done, and
       running falls two cycles after done.
     - BIST unit bench (order of the status bits); test=bist_hazards
       (capture part) checks every capture but cannot split the bits in
       zero-delay simulation
   * - 79
     - The spi_miso multicycle of four let sign-off accept 27 ns from the
       launching edge to the pin, where a master at 10 MHz leaves about 20
       ns.
     - serious
     - A multicycle of two (12 ns) with its arithmetic, hold of one, and a
       two-cycle hold assertion in the SPI slave. The pin bound (42 ns after
       the spi_sclk fall) is in the interface.
     - sign-off timing of spi_miso in every mode (run 82)
   * - 80
     - The TCK tree's root buffer drove 16 level-4 branch buffers against
       Liberty's fanout limit of 8 (run 82): the tree's 82 sinks lie closer
       together than the distance between buffers, so the tree builder put no
       buffer on the upper H-tree levels.
     - minor
     - b9fb4d8: after the tree, the loads of any tree net over 8 are cut by
       place into groups of at most 8, each behind a new buffer like the
       driver; every load of that net passes one stage more.
     - trial 83; electrical check, run 83 (runs/21)
   * - 81
     - Lockup latches stayed on branch nets of the tree, up to 877 um from
       the branch buffer, and one gate read 201.5 ps of clock-pin slew at
       typical against 150 ps (run 82). The tree builder does not cluster
       them with the registers, and the ECO round's clock-pin slew buffers
       look at register clock pins only.
     - minor
     - b9fb4d8: a latch on a net that also feeds tree buffers gets a leaf
       buffer of its own beside it on that net.
     - probe 83, trial 83; clocks check, run 83 (runs/21)
   * - 82
     - The second ECO pass sized a parser path to +0.068 ns on the first
       pass's wires, and its own route took it to -0.020 ns (run 83's
       sign-off: -0.0196 ns at the slow corner): no pass read the second
       pass's routed wires.
     - serious
     - 52b238f: a third ECO pass runs the same round on the second pass's
       routed wires.
     - run 84 (runs/21)
   * - 83
     - A link frame that found fewer than 80 bytes free in the switch
       transmit FIFO at its type byte was refused whole, though the FIFO
       would have drained in time. Two 0xB frames at the minimum gap and
       then frames at the pace of ``sw_tx`` (64, 64, 200 and 81 bytes at
       radio cycles 0, 25, 109 and 329) lost the fourth. A Casarca-HCE's own
       link output with mixed frame lengths, looped back, lost 1 to 7 of 600
       frames, because a raw link frame starts at its EtherType and reaches
       the far end early against a compressed one. The stated delivery rule
       did not count the backlog that such frames leave on ``sw_tx``.
     - serious
     - db29e88: the frame waits at its type byte while the switch port
       accepts and at most 36 bytes wait behind it in the radio path, which
       keeps its bytes meanwhile. The interface states the delivery carried
       without loss as a pace rule (60 cycles ahead of ``sw_tx`` at most)
       that a Casarca-HCE's own link output keeps.
     - test=admission (pace cases of 0xB and 0x7, looped-back line-rate
       output, random streams under the rule; run in bursts,admission),
       restorer unit bench; run 85
   * - 84
     - A clean build of c2baad3 on two other hosts missed setup by 0.076 ns
       at the compressor state macro's A_DIN[61] (from ``s2_same_index``) in
       func, bist and tap, where this host's builds passed. The layout does
       not repeat exactly from build to build, each ECO pass's route moves
       near-critical paths by up to about 0.1 ns, and no pass read the third
       pass's route.
     - serious
     - 5197f4c and 4b74155: every ECO pass writes its database, then reads
       setup and hold on its own routed wires, and is not taken if it misses
       by more than its start. Passes 4 and 5 repair a miss that the third
       pass's route left, with setup aimed 0.1 and 0.15 ns ahead and buffers
       for weak gates.
     - trials 88 to 90, run 93 (runs/23); the other hosts' layouts were not
       built here
   * - 85
     - The RTL of 9385eb9 placed so that the 120 um pin channel between the
       compressor's state bank and template bank 2 ran short of tracks. The
       first global route reported 362 congested gcells there (19 for the
       RTL before), the detailed route took 53 minutes and left 3 markers,
       and nets went round the stack ends, so the first extraction read
       -6.947 ns.
     - serious
     - That channel is 140 um. It holds the state bank's pins with their hold
       chains and ties and the decision logic, besides template bank 2's
       compare slice.
     - trial 99 (no congested gcell at global route) and run 100 (first
       route 7.8 minutes, 0 markers), runs/24

First chip bench runs
=====================

``signoff run signoff/casarca.toml --only bench`` on the RTL, between commits
48b795a and 23f8cd1, eleven runs.

The first full runs failed in every traffic run. Four faults were found, and
each was fixed at its cause.

- Every compressible frame left raw. The new quiet time had made the chip send
  raw for 1 ms after reset, and the bench did not know the register yet. The bench
  now writes QUIET after reset, and a write of QUIET restarts the time.
- Compressed link frames were cut after three bytes (``02 56 11``). The builder
  skipped the header bytes that a compressed frame leaves out at one frame
  buffer entry per core cycle, while the radio transmitter starts a link frame
  with two bytes in its FIFO, so it ran dry. The frame buffer now reads at an
  offset from its read pointer and pops several entries at once, and the
  builder reads only the carried runs of the profile.
- In the burst run two frames left ``sw_tx`` as 46 bytes with a bad FCS. A burst
  of compressed frames arrives faster than the restorer expands them, and the
  64-entry radio receive FIFO overran. A link frame is now refused while more than
  16 bytes wait behind it.
- Untagged GTP-U frames left 171.8 ns after their last header byte, and with a
  far switch 1% fast the offset run dropped 6 of 400 frames without sending one
  short gap. The radio transmitter now starts on its first byte, and the switch
  transmitter shortens its gap from a fill of 32 (below the 48 at which the room
  check refuses frames) instead of 64.

::

   BENCH ERROR link frame of 3 bytes on rd_tx has a bad CRC or type 02
   BENCH ERROR frame of 46 bytes (FCS  bad) on sw_tx is not the next expected one
   BENCH ERROR switch frame 5 (kind 2, profile 3, 80 bytes) latency 171.8 ns exceeds 170 ns
   BENCH ERROR 6 room drops with the far switch running fast

.. list-table::
   :header-rows: 1

   * - Figure
     - First runs
     - Commit 23f8cd1
   * - runs passing
     - 7 of 17 items
     - 17 of 17
   * - line_rate_mbps
     - not reached
     - 800
   * - compress_latency_ns
     - 171.8 (GTP-U)
     - 163
   * - bist_cycles
     - 2,872
     - 2,872
   * - offset run room drops
     - 6 of 400
     - 0 of 400 (251 short gaps)

All eleven runs take 7.4 s of simulation together.

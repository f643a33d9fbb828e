Protocol and pipeline models
============================

``make model`` at commit 650a8b4, rumur 2025.02.02, 4 threads, about 2.5 minutes
for all 13 runs.

The message model (two slots, three flows that collide on one slot, two of them
alike but for the profile, a lossy in-order link each way, aging and a reset of
either end) passed in its base form, but two variants that drop one guard each
found the same fault. Two compressor resets inside one link round trip, or a
generation wrap while an old acknowledgment is still on the link, let that
acknowledgment confirm a context whose template the far restorer no longer holds.

::

   message_no_guard      counterexample: X learns (0,1), reset, Y learns (0,1),
                         reset, X learns (0,1), stale ACK(0,1,check X) accepted,
                         Y's setup frame overwrites the far context
   message_wrap          counterexample: generation wraps to an old value while
                         its acknowledgment is in flight

The 16-bit check does not help here, since X's template is the same both times.
We added the quiet time: for QUIET core cycles after every clearing sweep every
lookup answers raw and nothing is learned (register 0x04, about 1 ms by
default), and a rule for software that the aging time of a full generation
cycle exceeds the link round trip.

.. list-table::
   :header-rows: 1

   * - Run
     - Before the quiet time
     - After
   * - message (three flows, slot 0, 2-bit generation)
     - pass, 749,076 states
     - pass
   * - message_no_guard
     - not modelled
     - counterexample, as expected
   * - pipeline (2 slots)
     - pass, 3,421,818 states
     - pass
   * - pipeline_no_bypass, pipeline_two_in_flight
     - counterexamples (lost update, two-cycle wait)
     - counterexamples, as expected

Not checked: the 3-bit generation (54 million states did not finish in 15
minutes, so the model uses 2 bits), CRC collisions of the check, and time
beyond the one condition that no slot relearns a generation while a message
with it is on the link.

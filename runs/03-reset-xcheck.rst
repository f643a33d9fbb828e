Four-state reset check
======================

``scripts/xcheck.sh`` at commit 48b795a: Icarus with the kit's pad and cell
models and the bench models of the SRAMs, reset held for 200 ns, then 400 core
cycles sampled.

The RTL passes: no transmit enable, transmit data, forwarded clock, ``spi_miso``
or ``tdo`` is unknown after reset. To see the check fail, it was run on a copy of
the RTL whose transmit data register has no reset. With no traffic that register
stays unknown:

::

   XCHECK FAIL spi selected: txd sw=xxxxxxxx rd=xxxxxxxx
   XCHECK FAIL with 402 errors

A first attempt, which removed the reset of ``tx_en`` instead, still passed,
because the idle branch writes ``tx_en`` in the first cycle after reset. Icarus
needed two RTL edits to read the design (named assignment patterns and enum
ternaries became plain concatenations and if/else).

The SRAM models report an access next to an ``A_BIST_EN`` change at 11 ns, during
reset, when the enable leaves its unknown power-up value. This is a four-state
artifact of the model and is not counted.

The script first judged a run by its last line, which Icarus sometimes fills
with its own ``$finish`` message, so a passing run could exit 1. It now looks for
the PASS line and for no FAIL line. At commit 6a37459 it passes on the RTL and on
the netlist written from the placed database of run 05 (scan flops, lockup
latches and test muxes included, the TAP reset into functional mode), and fails
on the damaged copy as before.

Not run yet: the same check on a routed netlist.

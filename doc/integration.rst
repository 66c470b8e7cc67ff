Integration notes
=================

Foyle-DET is delivered as a flat hard block with GDS, LEF, Liberty for the slow,
typical and fast corners, a netlist, SPEF and the SDC of each mode. You place one
instance per beam between the correlator (west) and the demodulator (east).

Clocks
------

``clk`` enters at the south edge, at the channel between the accumulate and map
columns, and ``tref_clk`` enters at the south edge under the east strip. Drive both
with at least the strength of sg13g2_buf_8. The two clocks are asynchronous, and
the only path between them is the Gray-coded time-reference count, which the block
bounds internally to one ``clk`` period.

The ``eco`` revision runs ``clk`` at 8.695 ns (115 MHz). At 1,024 cycles per grid
it takes 112,305 symbols a second. A 14.4 Mcps carrier with 128-chip symbols
delivers 112,500, so in continuous operation the correlator overruns the detector by
one grid in about 577. You must either leave gaps in the correlator's output or run
``clk`` at 8.680 ns (115.2 MHz) or faster, which closes the gap. The block is signed
off at 8.695 ns only.

Resets
------

Hold ``rst_n`` low for at least 32 ``clk`` cycles and ``tref_rst_n`` for at least
4 ``tref_clk`` cycles, with both clocks running. Either reset can be applied alone;
their effects are listed in :doc:`interface`. ``out_*`` change only at ``clk``
edges, also when ``rst_n`` is asserted, so the demodulator can keep sampling
through a core reset.

Interface timing
----------------

Inputs on the west edge are budgeted at 40% of the period outside the block, and
outputs on the east edge at 45%, counted from the mean clock arrival at the
block's port registers. Every input is registered at the edge and every output
comes from a flip-flop. Inputs expect a driver of sg13g2_buf_2 strength, outputs
drive 20 fF.

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS. TopMetal2 is left
free for the chip's grid, which is expected to cross the block with straps at a
pitch of about 150 um. The static IR drop of the block alone is held to 3% of the
supply at that feed pattern, so the chip's own share must be budgeted on top.

Test
----

``scan_en`` and ``test_mode`` must be 0 in functional operation. Nine scan chains
run from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 7 are clocked by ``clk``
and chain 8 by ``tref_clk``. Shift at 25 MHz. With ``test_mode`` at 1 the reset
ports reach the flip-flops directly. The SRAM macros' BIST ports are tied off inside
the block and are not accessible.

Integration
===========

Assens-TX is delivered as one hardened block, ``assens_tx``, which contains
eight copies of the hardened tile ``assens_tile`` and 11 fakeram macros. You
place it as a macro of 328.32 x 129.60 um with its supply pins on M9. This page
says what you receive and what the block expects from its surroundings.

Views
-----

``make handoff`` rebuilds both levels and collects the views in
``build/handoff/``:

=========================== ==============================================================
File                        Content
=========================== ==============================================================
``assens_tx.gds``           block layout with the tiles merged (the fakeram cells are empty)
``assens_tx.v``             final netlist of the top, with scan
``assens_tx.spef``          parasitics of the top, extracted from its layout
``assens_tx.def``           final layout of the top
``assens_tx.*.sdc``         constraints of the ``func`` and ``shift`` modes
``assens_tile.lef``         abstract of the tile
``assens_tile.gds``         tile layout
``assens_tile_SS.lib``      tile timing at SS, written with only that corner loaded
``assens_tile_TT.lib``      tile timing at TT
``assens_tile_FF.lib``      tile timing at FF
``assens_tile.v``           final netlist of the tile
``assens_tile.spef``        parasitics of the tile
``assens_tile.*.sdc``       the tile's constraints
=========================== ==============================================================

To time the whole block flat, read both netlists, link ``assens_tx`` and read
the tile's SPEF once for every copy with ``read_spef -path gen_tile[j].u_tile``.
``make check-flat-timing`` does exactly this at SS and FF in both modes.

Pins
----

Ports and budgets are given in the Interface document (Ports). The pins lie on
the edges that the data flow gives:

======== ===================================================================
Edge     Pins
======== ===================================================================
North    ``stream_upper`` and ``stream_lower`` above their tiles, ``dsp_clk`` at
         the centre, the tile scan chains above their tiles
South    ``dac_i`` and ``dac_q`` below their tiles
West     ``err_*``, ``apb_*``, ``dsp_rst_n``, ``apb_rst_n``, ``scan_en``, chains 16 and 17
======== ===================================================================

Clock
-----

``dsp_clk`` enters at the centre of the north edge. The block's tree reaches
every flip-flop, those in the tiles included, between 427 and 529 ps at SS,
within the 590 ps that the clock spine allows. Balance the DAC serializers and
the other lanes to the mean arrival at the port registers, which is what the
port budgets count from. ``apb_clk`` is asynchronous to ``dsp_clk``.

Power
-----

VDD and VSS are on M9 straps, 15 pin shapes a net. M8 and M9 carry power only,
and no signal of the block is above M7. The block's own static drop is held
to 1.5% of the supply, and the tile's to 0.5%, so that the chip's grid keeps
its own share of the 2% a rail. The fakeram power is taken as 2.5 mW for each
256x64 macro and 0.5 mW for each 32x46 macro.

Test
----

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz. There are 18
chains: 0 to 15 through the tiles (two a tile, 1,322 or 1,323 flip-flops),
16 through the top's ``dsp_clk`` flip-flops (3,835) and 17 through its
``apb_clk`` flip-flops (532). The scan flip-flops have only an inverted
output, so a chain of odd length returns the complement of what was shifted
in. No chain mixes clocks.

Start-up
--------

Hold both resets low for at least 8 ``apb_clk`` cycles with both clocks
running. Then configure the block as the Interface document describes
(Configuration). The DAC ports carry zeros until the first ``APPLY``.

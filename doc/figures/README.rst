Figures
=======

Every picture in this folder is generated. You can make them all again from a
complete build of both levels with ``make picture``, which runs the generator
named in the table on the layout named beside it. Do not edit a picture by
hand, because the next run will overwrite it.

============================== ===================================== ===================================================
Picture                        Generator                             Layout
============================== ===================================== ===================================================
``assens_tile_placed.png``     ``flow/common/picture.py layout``     ``build/tile/assens_tile.def`` (detailed placement)
``assens_tile_routed.png``     ``flow/common/picture.py layout``     ``build/tile/final/assens_tile.def``
``assens_tx_placed.png``       ``flow/common/picture.py layout``     ``build/top/assens_tx.def`` (detailed placement)
``assens_tx_routed.png``       ``flow/common/picture.py layout``     ``build/top/final/assens_tx.def``
``assens_tx_congestion.png``   ``flow/common/picture.py congestion`` ``build/top/reports/congestion_map.csv``, written
                                                                     by ``flow/top/report_congestion.tcl`` from
                                                                     ``build/top/12_global_route.odb``
``assens_tx_pins.png``         ``flow/common/picture.py pins``       ``build/top/final/assens_tx.def`` (``make pin-map``)
``assens_tx_eco.png``          ``flow/common/picture.py layout``     ``build/eco/top/final/assens_tx.def``, release 1.1,
                               ``--mark``                            with the cells that the ECO added
                                                                     (``make eco-picture``)
============================== ===================================== ===================================================

Reading the pictures
--------------------

In the placed and routed pictures every standard cell is coloured by the unit
it belongs to, and the legend gives the colour and the cell count of each
unit. The netlist is flat, so only registers carry their unit in their
instance name. The generator gives every other cell the unit of the
registers it drives, a level of logic at a time, and logic that drives no
register takes the unit of its neighbours. Buffers that repair or the port
insertion added keep a colour of their own. The top's SRAMs and tiles are
outlined in dark grey and labelled.

The routed pictures blur and lighten the cell colours and shade them in dark
blue by the share of the routing tracks that the wires take, averaged over
the routed layers (M2 to M5 in the tile, M2 to M7 at the top). Filler and tap
cells are left out of both kinds of picture.

The pin map marks every signal pin of the top as a short tick into the die,
coloured by its group, with the clock pin drawn longer. The tiles and SRAMs
are outlined for orientation. Supply pins are not drawn.

The congestion map shows the usage over the capacity of every gcell after
global routing, summed over the open layers. The router counts tracks that
are taken by power straps and pins as used, so the strap grid shows as a
regular pattern. A layer that a block closes over its whole area is left out
of the sum there: M2 to M5 over the tiles and M2 to M4 over the SRAMs. The
ticks on the colour scale mark 50%, 75% and 100%. The global route aims at
75%, because every layer is given a 25% adjustment.

The ECO picture draws every cell that the release 1.1 ECO added in red, over
the released top whose units are drawn pale. The new cells sit in the
channels between the SRAMs and beside the APB registers, where the cones of
``apb_prdata[0]``, ``apb_prdata[8]`` and ``apb_pslverr`` gather their inputs.

Integration
===========

Assens-TX is delivered as one hardened block, ``assens_tx``. It contains eight
copies of the hardened tile ``assens_tile`` in one row along its south edge and
11 SRAM macros in a row along its north edge. You place it as a macro of
320.544 x 127.44 um (40,850 um2). It must not be turned by 90 degrees, because
every ASAP7 gate runs in one direction. Both sides of the outline are
multiples of the grid that the tiles are placed on inside it (0.432 um across
and 2.16 um up), and an origin on that grid keeps its pins on the M4 and M5
tracks and its rows on the chip's rows. Its signals use M1 to M7, M8 and M9
carry its power grid, and its supply pins are on M9.

The figures below are those of release 1.1. They come from the full sign-off
of the tile and of the ECO'd top and from the project's checks in ``make
signoff`` at commit caded2f (``runs/sources-1.1.rst``), and each names its
run. That run gave the figures of release 1.1's own run at 46c2a78
(``runs/eco-1.1.rst``) except the power, which is 0.06 mW lower because the
tile's workload run is 20 ns shorter with the present testbench. Release 1.0's
figures are in ``runs/release-1.0.rst``.

Releases
--------

============ ======== ==========================================================================
Release      Commit   Content
============ ======== ==========================================================================
1.0          59d92d3  the block as first released
1.1          46c2a78  adds the read-only register ``REVISION`` (0x02C, ``0x00000101``) as an
                      ECO on 1.0's routed top
1.2          1d744e5  revision 1.1 laid out anew with ``dsp_clk`` at 0.909 ns (1.1 GHz), pin
                      compatible with 1.0, with spare cells
============ ======== ==========================================================================

Release 1.2 has a document of its own, Integration of release 1.2, which
gives what differs at 1.1 GHz. The rest of this document holds for it.

Release 1.1 changes only the top's standard cells and wires: 470 cells were
added in free sites, 57 that the change left unread were removed, and no
released cell moved or changed size. The outline, the pins and the abstract
are 1.0's (the LEF is the same file), as are the tile, its views and its
GDS, so a floorplan made for 1.0 takes 1.1 unchanged. The block's Liberty
views change on the APB arcs. Software tells the releases apart by reading
0x02C, which 1.0 refuses with ``apb_pslverr`` set.

Views
-----

``make handoff`` rebuilds both levels and both releases and collects what
you need in ``build/handoff-1.1`` for release 1.1 and in ``build/handoff`` for
release 1.0, each with two folders. ``assens_tx/`` holds the block's layout,
abstract, netlist, parasitics, timing views at SS, TT and FF and its
constraints for the ``func`` and ``shift`` modes. ``assens_tile/`` holds the
same for the tile, which you need only to time the block flat (Timing the block,
below). The constraints there are resolved, so they name their reference
registers directly. The copies in ``constraints/`` compute those references
with procedures that the sign-off command installs instead.

Each Liberty view was written in a session with its corner alone loaded. In
the release run, the 1.1 block's views agreed with its extracted timing on
every boundary arc within 7.6 ps at SS, 6.8 ps at TT and 5.6 ps at FF
(``make eco-checks``; the four ports that a view cannot carry are listed in
``runs/handoff.rst``), and the tile's within 0.7 ps (``make check-views``).
The hand-off check read each level's LEF, Liberty and constraints in a fresh
plain session at SS, TT and FF, linked a one-instance wrapper, placed the
block and timed its ports; the block's outline and 700 pins matched the DEF.
``SHA256SUMS`` in each folder lists the digests of its files.

Pins
----

.. image:: figures/assens_tx_pins.png
   :width: 640
   :alt: signal pins of assens_tx by edge, with the tiles and SRAMs outlined

The pins lie on the edges that the data flow gives. The east edge has none.
The picture comes from ``make pin-map``, which reads the final DEF.

======== ====== ===== ====================================================================
Edge     Layer  Pins  Content
======== ====== ===== ====================================================================
North    M5     289   ``dsp_clk``, ``stream_upper``, ``stream_lower``, ``scan_in[15:0]``,
                      ``scan_out[15:0]``
South    M5     256   ``dac_i``, ``dac_q``
West     M4     155   APB, ``apb_clk``, both resets, ``scan_en``, chains 16 and 17, error
                      stream
======== ====== ===== ====================================================================

Tile ``j`` (0 to 7, west to east) spans x = 4.752 + 38.88 ``j`` um to
43.632 + 38.88 ``j`` um, and its pins stay 1.08 um inside that span. Above it
lie bits ``16j`` to ``16j + 15`` of ``stream_upper`` and ``stream_lower``, one bit
of each in turn from west to east, followed by ``scan_in[2j]``,
``scan_in[2j+1]``, ``scan_out[2j]`` and ``scan_out[2j+1]``. Below it lie the
same bits of ``dac_i`` and ``dac_q`` in the same order. The pins are about
1 um apart. ``dsp_clk`` is at x = 160.284 um, the middle of the north edge.

The west pins are 0.288 um apart, in this order from the top:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Pins
     - y (um)
   * - ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 126.204 to 125.052
   * - ``apb_paddr[0]`` to ``apb_paddr[11]``
     - 124.764 to 121.548
   * - ``apb_pwdata[0]`` to ``apb_pwdata[31]``
     - 121.260 to 112.188
   * - ``apb_prdata[0]`` to ``apb_prdata[31]``
     - 111.852 to 102.780
   * - ``apb_pready``, ``apb_pslverr``, ``dsp_rst_n``, ``scan_en``
     - 102.492 to 101.628
   * - ``scan_in[16]``, ``scan_in[17]``, ``scan_out[16]``, ``scan_out[17]``
     - 101.340 to 100.476
   * - ``err_valid``, ``err_ready``
     - 100.188 and 99.852
   * - ``err_data[0]`` to ``err_data[63]``
     - 99.564 to 81.132

The meaning of every port is given in the Interface document.

Clock
-----

``dsp_clk`` enters at the middle of the north edge and reaches the eight tile
clock pins through a symmetric tree along the row. The top's own registers
are balanced to the tiles' registers. The table gives the arrival of the
rising edge from the block pin at every ``dsp_clk`` register (24,995 in all,
21,160 of them in the tiles), and at the 663 registers on the paths from the
stream and error inputs and to the DAC and ``err_ready`` outputs. The DAC
serializers and the other lanes must be balanced to the mean. The arrivals
are midway between the early and late edge, which removes the 5% derate. The
last column is the latest late edge.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Mean at the port registers (ps)
     - Mean in the top sign-off (ps)
     - Latest late edge (ps)
   * - SS
     - 461.1
     - 471.2
     - 490.0
     - 471.8
     - 468.1
     - 523.5
   * - TT
     - 327.8
     - 336.9
     - 347.4
     - 335.9
     - 334.0
     - 371.7
   * - FF
     - 251.0
     - 259.7
     - 269.5
     - 258.1
     - 257.2
     - 288.1

All columns but the sixth come from the clock check of ``make eco-checks`` on
the 1.1 layout at caded2f, which times the block flat from the layout's own
parasitics, one corner a session. The sixth is the mean that the ECO
sign-off at caded2f measured over the top's own registers, with the tiles
timed on their models. The limits are 590 ps from the block pin to any
register and 100 ps of skew, and the spread is 28.9 ps at SS. The tile clock
pins are reached between 155.8 and 162.8 ps at SS. The SRAM clock pins are clocked ahead of the
registers, to give their inputs hold time, and are not in the table.

``apb_clk`` enters at the top of the west edge and has a small tree of its
own. The ECO sign-off at caded2f gives its mean arrival as 233.6, 167.1 and
128.8 ps at SS, TT and FF. It is asynchronous to ``dsp_clk``.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers
(above). The constraints take the register whose arrival is nearest that
mean at every corner as the reference of each input and output delay. An
input budget of ``d`` means that your signal may reach the pin up to ``d``
after the clock edge reaches that register, and must not change before the
edge. An output budget of ``d`` leaves you ``d`` of the cycle from the pin to
your capturing register, and the output does not change before the edge.
The budgets are these (``constraints/assens_tx.func.sdc`` and
``assens_tx.shift.sdc``):

=========================================== ========= =================== ===================
Ports                                       Clock     ``func`` (ps)       ``shift`` (ps)
=========================================== ========= =================== ===================
``stream_upper``, ``stream_lower`` (in)     dsp_clk   450                 450
``err_data``, ``err_valid`` (in)            dsp_clk   400                 400
``err_ready`` (out)                         dsp_clk   400                 400
``dac_i``, ``dac_q`` (out)                  dsp_clk   550                 550
APB inputs and outputs                      apb_clk   4,000               4,000
``scan_en``, ``scan_in[16:0]`` (in)         dsp_clk   500                 3,000
``scan_out[16:0]`` (out)                    dsp_clk   500                 3,000
``scan_in[17]``, ``scan_out[17]``           apb_clk   4,000               3,000
=========================================== ========= =================== ===================

The minimum of every budget is 0 ps. Each input is driven by a
``BUFx2_ASAP7_75t_R`` and each output drives 5 fF. ``dsp_clk`` runs at 1.0 ns in
``func`` mode and at 10 ns in ``shift`` mode, and ``apb_clk`` at 10 ns in both.
The clock uncertainty is 30 ps for setup and 8 ps for hold on ``dsp_clk`` in
``func`` mode, and 300 ps and 8 ps otherwise. ``scan_en`` is held at 0 in
``func`` mode and at 1 in ``shift`` mode.

The ECO sign-off at caded2f met every budget, with a setup slack of
+61.2 ps at SS and a hold slack of +8.4 ps at FF over the whole block. The
registers on the port paths lie within 15.1 ps of the mean at SS (the limit
is 50 ps).

Resets
------

``dsp_rst_n`` and ``apb_rst_n`` are asynchronous and active low. Each is
synchronised inside the block, so you need not align it to a clock. Hold
each reset low for at least 8 ``apb_clk`` cycles (80 ns) with both clocks
running. The reset pins are not timed against a clock. Inside the block the
path from each reset pin to its synchronisers is bounded to 1,000 ps.
The datapath registers have no reset, so the DAC ports are undefined for 39
``dsp_clk`` cycles (``LATENCY`` plus 10) after ``dsp_rst_n`` rises, and carry
zeros until software issues the first ``APPLY``. The Interface document
gives what each reset does alone.

Power
-----

VDD and VSS each have 30 pin shapes on M9. They are vertical straps 1.6 um
wide across the whole height of the block, 10.8 um apart, with VSS at
x = 2.0 + 10.8 ``k`` um and VDD at x = 4.8 + 10.8 ``k`` um (``k`` = 0 to 29). The
supply is 0.7 V.

The static drop limit of 2% a rail (14 mV) counts from the block's M9 pins
inward. The top takes 1.5% (10.5 mV) from the M9 pins to the tiles' M5
straps and the SRAMs, and the tile takes 0.5% (3.5 mV) from its own M5 pins.
The drop in your grid up to the M9 pins is not part of these 2% and must be
held within the chip's budget. Sign-off feeds every M9 pin shape as an ideal
source, so your grid must connect to all 30 straps of each net.

============ ======================= ======================= ===============================
Level        VDD                     VSS                     Run
============ ======================= ======================= ===============================
Top          0.72% (5.06 mV)         0.66% (4.60 mV)         ECO sign-off at caded2f
Tile         0.37% (2.60 mV)         0.37% (2.58 mV)         tile sign-off at caded2f
============ ======================= ======================= ===============================

The drops of the two levels add, so the block drops at most 1.09% on VDD.

The power below is taken as sign-off takes it: at TT, in ``func`` mode, with
the activity of the testbench's workload test (19,095 ns at 1.0 GHz) on the
final netlists and extracted parasitics. The activity comes from a
simulation without cell delays, so glitch power is not counted.

=============================== ============ ==========================================
Part                            Power (mW)   Basis
=============================== ============ ==========================================
One tile                        9.78         tile sign-off at caded2f
Eight tiles                     78.21        eight times the tile's own figure
Top cells                       14.01        clock tree 2.69, registers 5.32, logic 6.00
SRAMs, their Liberty views      31.03        estimate
SRAMs, assumed power            23.50        assumption, see below
Block                           146.75       ECO sign-off at caded2f, estimate
=============================== ============ ==========================================

The tile's 9.78 mW contains 1.40 mW of clock tree, 5.21 mW of registers and
3.17 mW of logic. The two SRAM rows are derived from the ECO sign-off's
figures. Release 1.0's top cells take 13.98 mW, and its block 146.72 mW.

The SRAMs' 54.53 mW is the part of the block's power that you can replace
with your own figures. It is the power of their Liberty views (31.03 mW, or
about 2.82 mW for each of the 11 macros) plus an assumed power that sign-off
adds on top of it (``power.macro_mw`` in ``signoff/assens_tx.limits.toml``):

================== ====== =============== ==========
Macro              Count  Assumed power   Total
================== ====== =============== ==========
``fakeram_256x64`` 9      2.5 mW          22.5 mW
``fakeram_32x46``  2      0.5 mW          1.0 mW
================== ====== =============== ==========

The assumed power is added to the Liberty power and does not replace it, so
the SRAMs are partly counted twice. Without the assumed power the block takes
123.31 mW, and without the SRAMs 92.28 mW. To use your own SRAM figures, add
them to the 92.28 mW. In a sign-off run you can drop ``power.macro_mw`` to
count the Liberty power alone, or set it for each macro to the part of your
figure above the 2.82 mW that its Liberty view already gives.

Scan
----

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns. There are 18
chains, and no chain mixes clocks:

======== ================================ ======== ======= ========
Chain    Registers                        Clock    Length  Output
======== ================================ ======== ======= ========
``2j``   tile ``j`` (0 to 7)              dsp_clk  1,322   true
``2j+1`` tile ``j`` (0 to 7)              dsp_clk  1,323   inverted
16       the top's ``dsp_clk`` registers  dsp_clk  3,835   inverted
17       the top's ``apb_clk`` registers  apb_clk  532     true
======== ================================ ======== ======= ========

The scan registers have only an inverted output, so a chain of odd length
returns the complement of the bits shifted in. The scan check of ``make
eco-checks`` shifted through all 18 chains of the 1.1 netlists at caded2f and
passed. The ECO added no register, so the chains are 1.0's. The clock
gates open while ``scan_en`` is 1, so every register shifts.

Timing the block
----------------

You can time the block flat or on the tile models. Both need the ASAP7 cell
Liberty views of one corner (LVT, RVT and SLVT) and the Liberty views of the
two SRAMs, and both read the top's netlist and SPEF. Read one corner a
session.

Flat
   Read the tile's netlist with the top's, link ``assens_tx``, read the top's
   SPEF, and read the tile's SPEF once for every copy with
   ``read_spef -path gen_tile[j].u_tile`` (``j`` = 0 to 7).

On the tile models
   Read the tile's Liberty view of the corner (``assens_tile_SS.lib``,
   ``_TT.lib`` or ``_FF.lib``) in place of its netlist and SPEF.

Then read the constraints of the mode and propagate the clocks. With the
copies in ``constraints/``, set ``::clock_tree_built`` to 1 before you read
them, so that they measure the built tree. ``scripts/timing/block_timing.tcl``
and ``scripts/timing/clock_arrival.tcl`` are worked examples, and
``make check-flat-timing`` runs both views at SS and FF in both modes.

On the 1.1 layout at caded2f the two views agree within 3.1 ps on every port
of the block and every tile pin (the limit is 10 ps). The models hide paths
inside the tiles, so the flat view is worse inside them (setup +24.5 ps flat
against +51.7 ps on the models at SS, hold +7.1 against +8.3 ps at FF). The
tile's views match its own extracted timing within 0.7 ps at SS and TT and
0.5 ps at FF on all 2,972 port arcs (``make check-views``). The mean that
the budgets count from includes the tiles' registers in the flat view and
not on the models. At SS the flat mean of ``make check-clock`` is 3.1 ps later
than the one that the top sign-off measured.

Estimates
---------

The SRAM macros have typical timing and power views only. Every figure that
rests on them is an estimate:

* the block's power (the SRAMs are 54.5 mW of the 146.8 mW),
* the top's static drop, which follows from that power,
* every path to or from an SRAM, which is timed with a 10% derate at every
  corner in place of 5%.

The tile contains no SRAM, so its power and drop are not estimates.

Not checked
-----------

* Dynamic drop was not analysed. The static drop assumes ideal sources on
  all M9 straps.
* Current density is not checked, because the technology LEF of the ASAP7
  kit has no current-density rules. In the ECO sign-off at caded2f the
  current that enters the grid through one M9 pin shape is at most 10.3 mA on
  VDD and 11.4 mA on VSS, and 7.0 mA on average over the 30 shapes of each
  net (``runs/signoff/assens_tx_eco.pin_currents.txt``). It follows from the
  block's power and is an estimate like that power.
  You can judge these currents with the rules of your own process.
* Power was taken at TT only, and without glitches.
* Scan was simulated in shift mode only, and capture mode was not.
* In ``shift`` mode the flat check leaves out 960 ``dsp_clk`` registers behind
  clock gates that ``scan_en`` holds open, because the timer passes no edge
  through them. The sign-off command times such registers.
* The SRAMs' functional model is the project's own, with a plain write, and
  the kit's model was not used.

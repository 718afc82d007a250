Integration of release 1.2
==========================

Release 1.2 is the 1.1 GHz grade of Assens-TX. It runs ``dsp_clk`` at
0.909 ns and implements revision 1.1 of the function (``REVISION`` reads
``0x00000101``), with the status latency of Interface, Status
(``14 T_apb + 8 T_dsp``). It is pin compatible with release 1.0: the block is
320.544 x 127.44 um, and its abstract has release 1.0's pins on the same
layers and at the same places, as does the tile's. A floorplan made for 1.0
takes 1.2 unchanged. Everything in the Integration document holds for 1.2
except what this document gives.

The figures below come from the sign-off of both 1.2 levels and from
``make checks-1100`` on the 1.2 layouts. Figures that rest on the SRAMs'
typical-only views are estimates.

Views
-----

``make handoff-1.2`` collects the views in ``build/handoff-1.2``, laid out as
for the earlier releases: the block's layout, abstract, netlist, parasitics,
timing views at SS, TT and FF and resolved constraints for ``func`` (0.909 ns)
and ``shift`` (10 ns), the same for the tile, and this document.

Clock
-----

``dsp_clk`` runs at 0.909 ns in ``func`` mode with 30 ps of setup and 8 ps of
hold uncertainty, and at 10 ns in ``shift`` mode. ``apb_clk`` runs at 10 ns.
The arrival of the rising edge from the block pin, midway between the early
and late edge:

====== ============= ========== ============ =========================== ======================
Corner Earliest (ps) Mean (ps)  Latest (ps)  Mean at port registers (ps) Latest late edge (ps)
====== ============= ========== ============ =========================== ======================
SS     470.4         492.6      532.0        492.3                       568.8
TT     331.6         355.9      388.2        349.9                       414.8
FF     253.0         276.5      306.6        269.5                       327.5
====== ============= ========== ============ =========================== ======================

The limits are 590 ps from the block pin to any register and 100 ps of skew,
and the spread is 61.5 ps at SS. The tiles' flops lie between 482.2 and
499.2 ps at SS, and the top's own between 470.4 and 532.0 ps. The tile's
insertion from its pin is 301.1 ps alone and 297.9 to 299.0 ps in place, with
8.7 ps of skew. A ``BUFx3_ASAP7_75t_L`` stands before each tile clock pin,
put there by the routed top's ECO to balance the top's own flops with the
tiles' flops at SS and FF.

Port budgets
------------

The block's port budgets are release 1.0's in ps, with one change. The scan
ports take 400 ps in ``func`` mode in place of 500, because they carry no
function there and 500 ps left the path into a tile 3.3 ps short:

=========================================== ========= =================== ===================
Ports                                       Clock     ``func`` (ps)       ``shift`` (ps)
=========================================== ========= =================== ===================
``stream_upper``, ``stream_lower`` (in)     dsp_clk   450                 450
``err_data``, ``err_valid`` (in)            dsp_clk   400                 400
``err_ready`` (out)                         dsp_clk   400                 400
``dac_i``, ``dac_q`` (out)                  dsp_clk   550                 550
APB inputs and outputs                      apb_clk   4,000               4,000
``scan_en``, ``scan_in[16:0]`` (in)         dsp_clk   400                 3,000
``scan_out[16:0]`` (out)                    dsp_clk   400                 3,000
``scan_in[17]``, ``scan_out[17]``           apb_clk   4,000               3,000
=========================================== ========= =================== ===================

Every budget still counts from the mean clock arrival at the block's
registers, so at 0.909 ns your side of each port path gets the same time in
ps and the block's side 91 ps less. The bounds from the reset pins to their
synchronisers are 909 ps. The constraints are
``constraints/assens_tx_1100.func.sdc`` and ``constraints/assens_tx.shift.sdc``.
The block's sign-off met every budget, with +63.8 ps of setup at SS and
+7.5 ps of hold at FF over the whole block, and the registers on the port
paths within 36.3 ps of the mean at SS.

Power
-----

The supply pins and the drop split are release 1.0's. At 1.1 GHz the static
drop is 0.78% (5.47 mV) in the top and 0.42% (2.93 mV) in the tile, 1.20% in
all against 2%.

The power is taken at TT in ``func`` mode with the activity of the
testbench's workload test at 0.909 ns:

=============================== ============ ==========================================
Part                            Power (mW)   Basis
=============================== ============ ==========================================
One tile                        10.73        tile sign-off
Eight tiles                     85.87        eight times the tile's own figure
Top cells                       15.34        clock tree 2.93, registers 5.83, logic 6.58
SRAMs with the assumed power    57.46        estimate
Block                           158.67       block sign-off, estimate
=============================== ============ ==========================================

The SRAM row is the block's macro power less the eight tiles. It includes the
assumed 23.5 mW that the sign-off limits add for the SRAMs (Integration,
Power), so their Liberty views give 33.96 mW at 1.1 GHz.

Spare cells
-----------

Both levels carry spare cells for metal-only ECOs, in clusters of 14: two
``INVx2``, a ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI22x1``, an
``OAI22x1``, an ``XOR2x1``, an ``AO22x1`` (a 2:1 multiplexer with one of the
inverters), two ``DFFHQNx1`` and a ``TIELOx1``, all LVT. Repair changed the
flops' threshold to RVT in some clusters. Every input of a cluster is tied to
its ``TIELOx1``, and every output is open.

======= ======== ===== ========== =============================================
Level   Clusters Cells Area (um2) Where
======= ======== ===== ========== =============================================
Tile    8        112   14.1       a 2 x 4 grid, one in each 18.7 x 18.9 um cell
Top     18       252   31.8       12 in the band above the tiles, 6 between
                                  the SRAM groups and beside the control logic
Block   82       1,148 144.7      eight tiles and the top
======= ======== ===== ========== =============================================

.. image:: figures/assens_tx_1100.png
   :width: 800
   :alt: release 1.2 top with its spare cells in red

.. image:: figures/assens_tile_1100.png
   :width: 400
   :alt: release 1.2 tile with its spare cells in red

A cluster's instances are named ``spare_C_R_I`` for grid column ``C``, row
``R`` and index ``I``, its tie cell ``spare_C_R_tie`` and its tie net
``spare_C_R_tie_net``. ``build/tile-1100/reports/spares.txt`` and
``build/top-1100/reports/spares.txt`` list every spare with its place. The
gates, tie cells and tie nets are marked dont-touch in the database, so an
ECO must clear the mark on what it uses before it reconnects it. The spare
flops are not on the scan chains. The spares have no reader, so equivalence,
timing and the scan and four-state checks see nothing of them, and with
constant inputs they add only leakage. The cell, SLVT and hold figures count
them apart.

Checks at 0.909 ns
------------------

============================================ ======================= ====================================
Check                                        Limit                   Measured
============================================ ======================= ====================================
Flat timing of the block                     met                     setup +25.4 ps at SS, hold +7.0 ps
                                                                     at FF
Flat against tile-model timing               10 ps                   6.0 ps worst
Hold on the hops at FF                       met                     +69.7 ps at least
SLVT share of cells                          28%                     tile 6.47%, top 5.67%
Hold cells, share of cell area               under 8%                tile 4.90%, top 6.95%
Tile Liberty against extracted timing        10 ps                   0.8 ps worst
Block Liberty against extracted timing       10 ps                   3.2 ps worst
============================================ ======================= ====================================

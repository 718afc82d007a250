Tile port budgets
=================

The tile is hardened once and placed eight times, so its port budgets are the
contract between the tile and the top. Each budget counts from the mean clock
arrival at the tile's registers (``at_mean_arrival`` in the constraints). It
is therefore valid before the clock tree is built, and it follows the tree
once the tree exists. The tile's insertion target is 250 to 350 ps at SS.

The budgets below hold for ``dsp_clk`` at 1.0 ns in functional mode. Maximum
delays are judged at SS and minimum delays at FF.

Hold on the inputs
------------------

Every tile input is registered on entry. The history relay abuts its
neighbour, so the top has no wire and no site on which to add hold buffers
between two tiles. The tile must pad its own inputs, and the minimum input
delay of every input is set by the hop rule::

   d_min = t_cq(FF) - 0.1 * I - s

Here ``t_cq(FF)`` is the clock-to-output of the launching flip-flop at FF into
an abutment load (31 ps for DFFHQNx1), ``I`` is the tile's clock insertion
(300 ps, the middle of its target) and ``s`` is the skew of the top's tree
between two tile clock pins (15 ps). The middle term is the 5% early and late
derate on the part of the clock path that the two registers do not share. The
rule gives -14 ps, and every input takes -15 ps. The same rule holds whether
the launching register is the west neighbour's ``ctx_out`` register or a
register of the top. You can expect about 35 ps of padding on each input.

Every output has a minimum output delay of 0 ps, so it must not change within
the hold uncertainty (8 ps) after the mean clock. The outputs come straight
from registers, whose clock-to-output covers that.

Setup
-----

The maximum input delay covers the path that feeds the pin in the top, plus
the tile-pin skew and the derate term (15 + 30 ps)::

   d_max >= 1.05 * t_cq(SS) + t_wire + 45 ps

``1.05 * t_cq(SS)`` is 88 ps for DFFHQNx1 into 5 fF. Buffered wire costs about
1 ps/um at SS (235 ps for 240 um). Each budget is rounded up with at least
50 ps to spare. A maximum output delay leaves the tile ``1000 - d_max - 30``
ps from its mean clock to the pin. The top must then reach its register from
the pin within ``d_max`` less setup, skew and the derate term.

=================================== ============================================ =========== ======== ======== ============
Input                               Fed by                                       Path (ps)   Max (ps) Min (ps) Left in tile
=================================== ============================================ =========== ======== ======== ============
``stream_upper``, ``stream_lower``  top stream register above the tile           88 + 40     300      -15      645
``cfg_cos``, ``cfg_sin``            live cosine and sine registers, across the   88 + 440    600      -15      345
                                    row (about 450 um)
``coef_data``                       distribution register of the shadow set,     88 + 440    600      -15      345
                                    across the row
``coef_load``                       adopt synchroniser at mid-row, one gate and  88 + 26     450      -15      495
                                    about 240 um of buffered wire                + 247
``dsp_rst_n``                       DSP reset synchroniser, across the row       88 + 470    650      -15      295
``ctx_in``                          west neighbour's ``ctx_out`` register,       250 at its  300      -15      645
                                    through abutment                             pin
=================================== ============================================ =========== ======== ======== ============

The last column is the time left to the tile for the path from the pin to its
input register, after 30 ps of uncertainty and about 25 ps of setup. It holds
the hold padding too. For ``coef_load`` the path ends at the enable of the
coefficient clock gate, whose clock pin sees the edge before the registers do.

========================== ============================================= ======== ======== ==============
Output                     Captured by                                   Max (ps) Min (ps) Left in tile
========================== ============================================= ======== ======== ==============
``ctx_out``                east neighbour's ``ctx_in`` register          750      0        220
``dac_i``, ``dac_q``       top's DAC register in the south channel       700      0        270
``cap_data``               capture write register in the top's north     600      0        370
                           strip, up to about 400 um away
========================== ============================================= ======== ======== ==============

The two ends of a hop fit one cycle: the tile drives ``ctx_out`` by 250 ps
after its mean clock, and its neighbour expects ``ctx_in`` by 300 ps, which
adds the 15 ps of tile-pin skew and the 30 ps derate term.

Scan and shift mode
-------------------

In functional mode ``scan_en`` is held at 0, and ``scan_in`` and ``scan_out``
take 500 ps. In shift mode ``dsp_clk`` runs at 10 ns, ``scan_en`` is held at 1,
and the scan ports take 3 ns. The other ports keep their functional budgets in
shift mode. Every input keeps the -15 ps minimum in both modes.

At 0.909 ns
-----------

Release 1.2 runs ``dsp_clk`` at 0.909 ns (1.1 GHz). The paths outside the
tile are wires and registers of the top, whose delays in ps do not change
with the period, so every maximum input delay keeps its value and the tile
gives up the whole 91 ps inside. An output keeps its value where the top's
side is long, and gives the tile back part of the cycle where the top's side
is short. The constraints are ``constraints/assens_tile_1100.func.sdc``.

=================================== ======== ======== ============ =================================================
Port                                Max (ps) Min (ps) Left in tile Reason
=================================== ======== ======== ============ =================================================
``stream_upper``, ``stream_lower``  300      -15      554          top path unchanged
``cfg_cos``, ``cfg_sin``            600      -15      254          450 um across the row, unchanged
``coef_data``                       600      -15      254          450 um across the row, unchanged
``coef_load``                       450      -15      404          strobe from mid-row, unchanged
``dsp_rst_n``                       650      -15      204          reset across the row, unchanged
``ctx_in``                          300      -15      554          the neighbour's ``ctx_out`` register
``ctx_out``                         659      0        220          the hop still fits one cycle
``dac_i``, ``dac_q``                609      0        270          the DAC register lies in the south channel
``cap_data``                        540      0        339          about 400 um to the capture register
``scan_en``, ``scan_in``            450      -15      404          the top's 400 ps budget plus its path
``scan_out``                        450      0        429          the top's 400 ps budget plus its path
=================================== ======== ======== ============ =================================================

The hop keeps its shape. The tile drives ``ctx_out`` by 250 ps after its mean
clock (909 - 659), and its neighbour expects ``ctx_in`` by 300 ps, which adds
the 15 ps of tile-pin skew and the 30 ps derate term as before.

The DAC register sits under the tile's south edge, so its path from the tile
pin is under 100 ps and 609 ps leaves more than 500. The capture register
lies up to about 400 um away, which costs about 470 ps with setup, skew and
the derate term, below the 540 ps that the tile leaves the top.

The scan ports carry no function in functional mode, and the top gives them
400 ps at its ports in place of 500. At 500 ps the path from the top's
``scan_in`` port into the tile missed setup by 3.3 ps at the first global
route. The tile's scan budgets add the top's path of about 50 ps to its pins.
Shift mode keeps 3 ns on the scan ports at 10 ns.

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

Specification
=============

Assens-TX is the twin single-sideband transmitter of one 50G optical lane. It
takes two payload streams, one per sideband, shifts them into their bands
around the carrier, removes the guard band, corrects the modulator's
imbalance and drives the DAC with sixteen complex 8-bit samples a cycle at
1.0 GHz. It is built on ASAP7 in two levels. ``assens_tile`` is a logic-only
tile that processes two sample positions. It is hardened once and placed eight
times in one row. ``assens_tx``, the top, holds the feeders, the wrap that
closes the row, the APB registers and the clock crossings, the coefficient
store, the capture and adaptation logic and all 11 SRAM macros. What you see at the ports and registers is given in the
Interface document, and every result is defined bit for bit in the Arithmetic
document.

Datapath
--------

Position ``p`` (0 to 15) of every block is processed in tile ``p/2``, and tile 0
is the westmost. Every position passes the four stages below. Each stage rounds
and saturates its own result as the Arithmetic document gives in the section of
the same name.

=================== ===================================================== =========== ========================== ========
Stage               Function                                              Multiplies  Output                     Stages
=================== ===================================================== =========== ========================== ========
Hilbert pair        centre tap and 11-tap antisymmetric filter, a stream  0           10-bit I and Q a stream    3
SSB mixer           sum and difference of the sidebands, one rotation     4           10-bit complex             3
Guard-band notch    symmetric 5-tap filter on I and on Q                  0           10-bit complex             2
Precompensator      2-tap 2x2 widely linear filter, 8 shared coefficients 8           8-bit I and Q              3
=================== ===================================================== =========== ========================== ========

A position has 12 multiplies and a tile 24. The fixed Hilbert and notch
coefficients are built from shifts and adds. The Hilbert in-phase output is
carried as the 8-bit centre sample, and the mixer applies its factor of 4 as a
shift. Every multiply is registered after at most one addition, and rounding
with saturation has a stage of its own. The tap count is ``PRECOMP_TAPS`` in
``assens_pkg`` (``T``, 2), and the coefficient width (``40 T`` bits) and the
relay's notch field (``20 (T - 1)`` bits) follow it.

Row timing and the history relay
--------------------------------

Every tile receives block ``t`` on the same edge and runs the same schedule. The
filters reach back beyond a tile's two positions: the Hilbert pair by 10 raw
samples (5 tiles), the notch by 4 mixer outputs (2 tiles) and the
precompensator by one notch output (1 tile). That history moves west to east on
``ctx``. Each tile registers all of ``ctx_in`` on entry and drives ``ctx_out``
from registers, so a hop between neighbours is one cycle with only abutment
wire between the flops, and the transit through a tile is one more.

If tile ``j`` holds block ``t`` in its input register after edge ``e``, its
``ctx_out`` carries those samples after ``e + 1`` and the ``ctx_in`` register of
tile ``j + 1`` holds them after ``e + 2``. Tile ``j + 1`` has held its own copy of
block ``t`` since ``e``. Every further tile adds one transit and one hop, so a
sample from ``d`` tiles back arrives ``2d`` cycles after the tile's own block.
Each tile delays its own data and the relayed data so that all taps of a
filter meet on one edge. The sample from farthest back arrives last and is
used undelayed. The tile delays its own raw samples by 10 cycles, its mixer
outputs by 4 and its notch outputs by 2. The 260 bits of ``ctx`` hold one slot
for every source, with the delay it gets in the receiving tile:

====================== ================ ================================================= ==========
Bits                   Field            Content                                           Delay
====================== ================ ================================================= ==========
[32d-1:32d-32]         raw slot d-1     raw samples of the tile ``d`` back (1 to 5)         ``10 - 2d``
[40d+159:40d+120]      mix slot d-1     mixer outputs of the tile ``d`` back (1, 2)         ``4 - 2d``
[249:240]              notch I          notch I of the higher position of the tile 1 back 0
[259:250]              notch Q          notch Q of the same position                      0
====================== ================ ================================================= ==========

A raw slot holds ``xu`` of the lower position in [7:0], ``xu`` of the higher in
[15:8], ``xl`` of the lower in [23:16] and ``xl`` of the higher in [31:24]. A mix
slot holds the lower position in [19:0] and the higher in [39:20], each with
``Im`` in its low 10 bits and ``Qm`` in its high 10 bits.

A tile moves every relayed field one slot on. Raw slot 0 of ``ctx_out`` carries
the tile's own raw samples and slots 1 to 4 carry incoming slots 0 to 3. Mix
slot 0 carries its own mixer outputs and mix slot 1 incoming mix slot 0. The
notch field carries its own higher position's notch output. Incoming raw slot 4
and mix slot 1 are used and dropped. Each field enters ``ctx_out`` one cycle
after the register it comes from, which keeps the ``2d`` rule for all three kinds
of history.

Wrap
~~~~

Tile 0 needs the end of the previous block, which tile 7 holds. The wrap takes
tile 7's ``ctx_out`` through one 260-bit register bank (``u_wrap``, placed at
mid-row) to tile 0's ``ctx_in``, two cycles from register to register. Tile 7's
part of block ``t - 1`` entered the row one edge before block ``t``, so it reaches
tile 0's ``ctx_in`` register after ``e + 2``, where ``e`` is the edge at which tile 0
holds block ``t``. That is the timing of an ordinary hop, and tile 0 runs the
schedule of every other tile.

The feeders apply no skew. Suppose they delayed tile ``j`` by ``j s`` cycles and
the wrap held ``w`` register banks. A hop would then deliver ``2 - s`` cycles after
the tile's own block and the wrap ``1 + 7s + w`` cycles after it. Identical tiles
need the two to be equal, so ``8s = 1 - w``. A wrap of two cycles at most means
``w <= 1``, which leaves ``w = 1`` and ``s = 0`` as the only integer solution. The
feeders are therefore equal-latency pipelines: the top's stream register and the
tile's input register on the way in, and the tile's output register and the
top's DAC register on the way out.

The tile
--------

The tile has no parameters, and the top instantiates it eight times without
overrides. Its pins are these:

============================ ===== ========= ============= ===============================================================
Pin                          Dir   Width     Edge, layer   Use
============================ ===== ========= ============= ===============================================================
dsp_clk                      in    1         north, M5     clock, at the middle of the edge
dsp_rst_n                    in    1         north, M5     DSP control reset from the top's synchroniser, synchronous
stream_upper, stream_lower   in    16 each   north, M5     position ``2j`` in [7:0], ``2j + 1`` in [15:8]
cfg_cos, cfg_sin             in    16 each   north, M5     live cosine and sine, same order
coef_data                    in    80        north, M5     shadow set, ``w[i]`` in [10i+9:10i]
coef_load                    in    1         north, M5     adopt strobe, enable of the coefficient clock gate
cap_data                     out   40        north, M5     precompensator input, ``2j`` in [19:0], ``2j + 1`` in [39:20]
ctx_in                       in    260       west, M4      history from the west neighbour
ctx_out                      out   260       east, M4      history to the east neighbour, at the offsets of ``ctx_in``
dac_i, dac_q                 out   16 each   south, M5     DAC samples of both positions
scan_en, scan_in, scan_out   both  1, 2, 2   north, M5     two chains, ``scan_out`` tied to 0 in RTL and stitched in layout
============================ ===== ========= ============= ===============================================================

The stream, ``cfg`` and ``coef_data`` inputs and all 260 bits of ``ctx_in`` are
registered on entry. ``coef_load``, ``dsp_rst_n`` and the scan pins are not. Every
output comes from a register: ``ctx_out`` from the relay, ``dac_i`` and ``dac_q``
from the precompensator's last stage and ``cap_data`` from the notch alignment.
Datapath registers carry no reset. The cosine and sine input registers reset to
0 with ``dsp_rst_n``.

The 80 coefficient registers are clocked through ``assens_clock_gate``, whose
enable is ``coef_load`` or the reset. In reset they load the identity set, and
on an adopt they load the tile's ``coef_data`` input register. Each tile keeps
its own copy, so a coefficient bit drives the multipliers of two positions and
no coefficient wire crosses the row. In shift mode ``scan_en`` opens the gate, so
these registers shift with the rest.

A block passes the tile's stages in this order: the input register, the raw
alignment, the Hilbert pair, the mixer, the mixer alignment, the notch, the
notch alignment and the precompensator, whose third stage is the tile's DAC
register. Together with the top's stream and DAC registers this gives
``LATENCY``, which the Interface document lists under Latency. The
precompensator's first stage reads the coefficient registers directly. A set
loaded at edge ``A`` is in the products after ``A + 1``, in the tile's DAC
register after ``A + 3`` and at the ports after ``A + 4``, so ``COEF_TO_DAC`` is
fixed at 4.

Top logic
---------

Besides the tiles and the feeders, the top contains three units. ``u_control``
(``assens_control``) holds the APB registers, the crossings, the reset
synchronisers, the shadow set, the live cosine and sine and the coefficient
store. ``u_round`` (``assens_round``) holds the capture, the error capture, the
LMS engine and their 9 SRAMs. ``u_wrap`` (``assens_wrap``) is the wrap bank.

Control and crossings
~~~~~~~~~~~~~~~~~~~~~

Everything that crosses between ``apb_clk`` and ``dsp_clk`` passes an
``assens_sync`` (two flops, no reset) inside a four-phase request and
acknowledge handshake, with the data held stable by the sender until the
handshake ends. There are three such loops: ``CMD`` with its results returned,
``ADOPT``, and the status loop, which the DSP side runs continuously. A
round's end travels as a bit that toggles at every end, so that no end is
missed. ``APPLY`` takes the 32 staged cosines and sines into 256 live
registers on one edge, and these feed every tile through the same stages. The
coefficient store (two ``fakeram_32x46``, one word a bin in each) is accessed
only by the store commands, which the ``CMD`` handshake serialises.

Adoption
~~~~~~~~

Every tile loads one complete set before the ``ADOPT`` write that asks for it
completes:

#. The APB side raises ``adopt_req`` at the end of the setup phase of the
   ``ADOPT`` write (the ``apb_clk`` edge with ``apb_psel`` 1, ``apb_penable`` 0, the
   ``ADOPT`` address, ``apb_pwdata[0]`` 1 and no refusal). That is 10 ns before the
   access completes.
#. The request passes one ``assens_sync``, placed at mid-row.
#. A third flop follows the synchroniser output, and ``coef_load`` is
   ``synchronised & ~previous & ~mask``. The mask is the DSP control reset or
   the ``dsp_clk`` copy of the APB reset.
#. ``coef_load`` reaches every tile's pin through buffers only, and the tiles
   load on the third ``dsp_clk`` edge after the launch, or the fourth if the first
   stage misses. Both edges come before the access completes.

The third flop is never reset, because a copy cleared by reset would turn a
request that is still high when the reset ends into a second strobe.

The shadow set changes only on single edges (``SHADOW_WRITE``, ``STORE_LOAD`` and
the LMS update). It passes exactly one distribution register in the top and
the tile's ``coef_data`` input register, the same stages for every tile. On the
adopt edge every tile therefore holds the same complete set, old or new, and an
adopt never waits (Design review, cases 1, 10, 11 and 12). The strobe travels
from mid-row to the farthest tile's clock gate, about 250 um, in one cycle.

Capture and adaptation
~~~~~~~~~~~~~~~~~~~~~~

The DSP side takes the rise of the synchronised ``CAPTURE`` request as the
command and raises ``err_ready`` from a register at the next edge, edge ``R``.
``err_ready`` is low between rounds and in reset, so its rise marks the window
for the monitor. The window is tied to it rather than to the command, because
the crossing can move the command by one edge.

``u_round`` registers the 320-bit row of all tiles' ``cap_data`` next to the
capture macros. Row ``c`` (0 to 255) holds the precompensator inputs of the
block that leaves the DAC ports after edge ``R + CAPTURE_OFFSET + c``, with
``CAPTURE_OFFSET`` fixed at 16, and is written to address ``c`` of the five
macros (macro ``m`` holds bits [64m+63:64m]). The sample before row 0 is kept in
a 20-bit register for tap 1.

After the first ``skip`` beats, kept beat ``b`` is written to error macro
``b mod 4`` at address ``b/4``, so address ``a`` of the error macros and of the
capture macros cover the same 16 samples.

The LMS engine starts only after the last capture write, because the capture
macros have one port. It takes address ``a`` once its four beats are written and
handles one sample a cycle with ``4 T`` (8) multiply-accumulates. A read of an
error macro that meets a beat write in the same cycle gives way and retries on
the next. The accumulators are 30 bits wide, because 4,096 products of at most
128 x 512 reach 2^28 in magnitude. After the last sample all eight new
values enter the shadow set on one edge.

The timeout at edge ``R + 8160`` is placed above the slowest round that the
limit covers. A monitor with one beat every 4 cycles and a skip of 1,000 beats
delivers its last kept beat by ``R + 4 (1000 + 1024) = R + 8096``, and the last
address and the update follow within about 30 cycles. With 3 or 4 edges of
crossing before ``R``, the update lands within 8,192 cycles of the command.

Memories
--------

================= ================ ====== ================ ============== ======================== ===============
Use               Macro            Count  Size (um)        Area (um2)     Wrapper                  Power (assumed)
================= ================ ====== ================ ============== ======================== ===============
Capture           fakeram_256x64   5      16.72 x 42.0     702.24 each    ``assens_sram_256x64``   2.5 mW each
Error             fakeram_256x64   4      16.72 x 42.0     702.24 each    ``assens_sram_256x64``   2.5 mW each
Coefficient store fakeram_32x46    2      6.08 x 11.2      68.10 each     ``assens_sram_32x46``    0.5 mW each
Total                              11                      6,456.35                                23.5 mW
================= ================ ====== ================ ============== ======================== ===============

Every macro sits behind its wrapper, and the sizes are those of the kit's LEF
views. The macros may be placed in R0, R180, MX or MY only. ASAP7 is a FinFET
process in which every gate runs in one direction, and a macro turned by 90
degrees would put its transistors across those of the standard cells. All
signal pins of both macros lie on M4 along one vertical edge (west in R0, east
in MY). The macros are placed in facing pairs, MY to the west and R0 to the
east of a shared logic channel of 8.64 um, so that every pin edge faces a
channel of at most 10 um.

The kit's simulation model ORs a write into the old contents, so the project
keeps its own behavioural model of each macro for simulation, with a plain
write and read data valid after the edge that took the address. The kit gives
typical-only Liberty views. Every timing or power figure that rests on them is
an estimate and is derated by 10%.

Clocks, resets and modes
------------------------

========= ============== ============== ======================= =============================================
Clock     Period, func   Period, shift  Uncertainty setup/hold  Loads
========= ============== ============== ======================= =============================================
dsp_clk   1.0 ns         10 ns          30 / 8 ps (shift 300)   tiles, the top's DSP registers, all SRAMs
apb_clk   10 ns          10 ns          300 / 8 ps              APB registers only
========= ============== ============== ======================= =============================================

Setup is met at SS (0.63 V, 100 C) with OCV, and hold at SS and FF. ``scan_en``
is 0 in ``func`` mode and 1 in ``shift`` mode, where both clocks run at 100 MHz.

Each reset is synchronised into both domains by ``assens_sync`` and then acts
synchronously, because the kit's scan flops have no asynchronous reset.

=========== =============================================================== ===============================================================
Reset       Synchronised into ``dsp_clk``                                   Synchronised into ``apb_clk``
=========== =============================================================== ===============================================================
dsp_rst_n   DSP control reset of the tiles, the shadow set, the live        ``STATUS.dsp_in_reset``, refusals, drops ``cmd_req`` and
            cosine and sine, the round and the store interface, clears      ``adopt_req``, keeps ``CTRL`` with ``auto_adopt``
            ``round_auto``, masks ``coef_load``
apb_rst_n   masks ``coef_load``, clears ``round_auto`` (a running round     APB control reset, ``CTRL.auto_adopt`` included,
            keeps its ``mu`` and ``skip``), drops the acknowledges,         ``apb_pready`` low
            ignores requests
=========== =============================================================== ===============================================================

The three ``auto_load`` stages of revision 1.2 take neither reset. Both
resets clear ``round_auto``, which feeds them, and both raise the mask, which
holds ``coef_load`` low for the three edges that flush them.

The minimum reset length of 8 ``apb_clk`` cycles (Interface, Clocks and resets)
comes from a handshake caught in flight, which must be cleared so that neither
side leaves reset with a stale acknowledge. The synchroniser into ``apb_clk``
takes up to 3 cycles (two stages and a missed edge), the dropped request
reaches the DSP side within 3 ``dsp_clk`` cycles, and the fallen acknowledge
returns through 3 more ``apb_clk`` cycles. That is 6 ``apb_clk`` cycles and 3 ns,
and 80 ns leave more than one cycle of margin.

Each tile has two scan chains, stitched in layout in placement order. The top
has chain 16 for its ``dsp_clk`` flops and chain 17 for its ``apb_clk`` flops, so
no chain mixes clocks. No chain ends on the first stage of a synchroniser,
which keeps that stage's only load on the second stage next to it.

Floorplan
---------

The sizes below are derived from the first synthesis at 1.0 GHz
(``runs/first-synthesis.rst``): 10,778 cells and 1,647.4 um2 a tile, and 15,046
cells and 2,238.8 um2 of the top's own. The requirements estimated 27,000
cells a tile and 14,000 at the top. The tile came out at 40% of its estimate
with ``PRECOMP_TAPS`` at 2, the largest value that the coefficient memories
allow, so the outline is smaller than the plan's and no logic is added to
reach the estimate.

Tile
~~~~

The tile's width is a multiple of 0.432 um and its height of 2.16 um. These are
the least common multiples of the site width (0.054 um) and the M5 pitch
(0.048 um), and of the row height (0.27 um) and the M4 pitch. Every copy placed
at a multiple of the tile's size then lands on the site, row and pin track
grids, and 2.16 um is an even number of rows, so every copy starts on the same
rail. The core keeps 0.432 um from each edge of the die.

.. code-block:: text

   cells     A    = 1,647.4 um2 (10,778 cells)
   core      C   >= A / 0.58                                   = 2,840 um2
   width     W    = smallest multiple of 0.432 with (W - 0.864)(2W - 0.864) >= C
                                                               = 38.880 um (90 steps)
   height    H    = 2 W                                        = 77.760 um (36 steps of 2.16)
   core      (W - 0.864) x (H - 2.16) = 38.016 x 75.600       = 2,874.0 um2
   start     A / core                                          = 57.3%

The tile routes on M1 to M5. Data flows north to south: the stream and
configuration pins on the north edge (M5), the Hilbert, mixer, notch and
precompensator below them, and the DAC pins along the south edge. The clock
pin is at the middle of the north edge. The 260 ``ctx`` pins sit on M4 at four
tracks (0.192 um) apart, with each field at the height of its stage: raw
samples from 39.1 to 69.8 um, mixer history from 22.8 to 38.1 um and notch
history from 17.5 to 21.4 um. ``ctx_in[i]`` and ``ctx_out[i]`` are on the same
layer at the same height, so abutted copies meet pin to pin. Scan flops,
port buffers and timing repair take the placed tile to 67%.

Top
~~~

The tiles abut in one row along the south edge, over a south channel that
holds the 256 DAC registers. The west and east end channels carry the wrap
between the row's ends and its bank at mid-row. The SRAM strip lies to the
north, with the unturned macros in one row along the north edge and a logic
band against the tile row. The band holds the stream registers above their
tiles and the repeaters of the buses that run along the row (cosine and sine,
coefficient set, reset and adopt strobe). From west to east the strip holds
the APB logic, the store pair, the two error pairs, the LMS engine with the
wrap bank and the adopt synchroniser at mid-row, and the five capture macros
flush with the east edge. Macros stand in facing pairs (R0 and MY), so that
each pin edge faces a channel of 8.64 um.

The outline is sized for 52% of the top's placement region at the start,
which is the core less the tiles. The band keeps 5.52 um, because each tile
takes 192 pins on its north edge, and the end channels take what the area
leaves:

.. code-block:: text

   south channel       c_s  = 2.16 um      (1 step of 2.16)
   logic band          b    = 5.52 um
   SRAM row            h_m  = 42.0 um      (fakeram_256x64, unturned)
   block height        H_b  = c_s + H + b + h_m, in steps of 2.16 = 127.44 um
   own cells and SRAMs U    = 2,238.8 + 6,456.4                   = 8,695.2 um2
   region at 52%       R    = U / 0.52                            = 16,721 um2
   width at most       (8 W H + R) / H_b                          = 321.0 um
   end channels        c_e  = 4.752 um     (11 steps of 0.432)
   block width         W_b  = 2 c_e + 8 W                         = 320.544 um
   block area          W_b H_b                                    = 40,850 um2
   utilization         U / (W_b H_b - 8 W H)                      = 52.2% at the start
   aspect              W_b / H_b                                  = 2.52

The row of tiles fixes the width near 321 um, and the unturned 42 um macros
with the band fix the height, so the block is 2.52:1 against the required
3:1, and this is listed as a miss. Five outlines were laid out to global route
(``runs/outline-trials.rst``):

========================================= ========= ========= ====== =========== ==============================
Outline                                   Width um  Height um Aspect Utilization Global route
========================================= ========= ========= ====== =========== ==============================
First build: south 4.32, ends 8.64        328.32    129.60    2.53   47.3%       clean
No band (strip of the macros only)        325.73    125.28    2.60   52.3%       overflow, 326% above tile 2
Band 3.36 um, ends 4.752 um               320.54    127.44    2.52   52.2%       overflow, 146% in the band
Band 5.52 um, ends 2.16 um                315.36    129.60    2.43   52.1%       clean, hold cells 8.07%
South 2.16 um, band 5.52, ends 4.752 um   320.54    127.44    2.52   52.2%       clean (built)
========================================= ========= ========= ====== =========== ==============================

An outline at 3:1 with the lowest height (125.28 um) would be 375.84 um wide
and hold the top at 38%. The south channel of 2.16 um holds the DAC registers
and their hold buffers at about a third of its area. All channels are 10 um or
narrower.


Power
-----

The tile has rails on M1 and M2 under its rows and M5 straps that are its
supply pins. The top's own rows get the same, and the top adds M6 and M7
straps, which join the tiles' M5 straps and, through M5 straps over the
macros, the macros' M4 supply stripes (the macros block M1 to M4 only). M8
and M9 carry power only, and the block's supply pins are on M9.

The static drop limit of 2% a rail (14 mV at 0.7 V) is split between the
levels, because their drops add. The tile gets 0.5% (3.5 mV) from its M5 pins
and the top 1.5% (10.5 mV) from the M9 pins to the tiles' straps and the
macros. The macros' assumed 23.5 mW (Memories) is about 34 mA at 0.7 V.

Clock
-----

The tile's clock pin is at the middle of its north edge. Its insertion delay is
250 to 350 ps with a skew of at most 80 ps. The ``ctx_in`` and ``ctx_out``
registers hang on one balanced branch, so that a hop sees the same tile
insertion at both ends and only the top's tile-pin skew and the derate
between them.

The top's tree starts at the ``dsp_clk`` pin in the middle of the north edge,
drops through the strip's logic area and branches symmetrically along the band
to the eight tile pins, 38.88 um apart on either side of mid-row. The top's
own registers are balanced to the tiles' flops. The limit of 590 ps from the
block's pin to any flop, with 100 ps of skew, gives the top its share:

.. code-block:: text

   block pin to tile pin      <= 590 - 350              = 240 ps
   tile-pin skew              <= 100 - 80               = 20 ps  (15 ps aimed)
   top registers              block pin to tile pin + tile insertion
   SRAM clock pins            top registers - 60 ps

The macros need 50 ps of hold on every input at every corner. Their clock pins
hang on a tap about 60 ps early, so data launched with a clock-to-output of
about 30 ps at FF reaches a macro about 90 ps after its edge, against 58 ps
with uncertainty. Buffering the 772 data and control inputs instead would
break the 8% hold-buffer cap (Design review, case 5). Paths into the macros
lose the 60 ps, which leaves them near 500 ps of the 1,000. The macro clock
pins are not flops and do not count in the 590 ps and 100 ps figures.
``apb_clk`` has a small tree of its own from the west edge.

Budgets across the boundary
---------------------------

The tile is timed alone, with a budget on every pin that counts from the mean
clock arrival at its registers. The Tile port budgets document gives every
value and the rules behind them. Two of them shape this structure. Every tile
input has a minimum input delay of about -15 ps, so the tile pads its own
inputs and the top never needs to pad an abutted pin (Design review, case 3).
``coef_load`` is the one input that is not registered on entry, and its
maximum budget carries the strobe from the synchroniser at mid-row to the
clock gate.

The 1.1 GHz grade
-----------------

Release 1.2 is a new implementation of the same RTL with ``dsp_clk`` at
0.909 ns in functional mode, pin compatible with release 1.0. Every other
target stays as above and is measured at 0.909 ns. The uncertainties (30 ps
setup, 8 ps hold), the 5% derates, ``apb_clk`` at 10 ns and scan shift at
10 ns do not change. The outlines, pins and macro places are release 1.0's:
the tile 38.88 x 77.76 um and the block 320.544 x 127.44 um.

At 1.0 ns the worst paths had 33.7 ps (tile, a coefficient register of
fanout 12 into a precompensator product), 61.2 ps (top, the LMS accumulator
carry) and 24.5 ps (flat) to spare, so 91 ps less would have failed all three
by 23 to 67 ps. Release 1.0's netlists were synthesized for 1.0 ns at medium
effort. Each level is now synthesized for 0.909 ns at high effort, from
``LVT`` and ``RVT`` cells, and the layout's repair may add ``SLVT`` cells
within the 28% cap. The tile then met 0.909 ns at global route with 8.75 ps
to spare and 9.2% ``SLVT`` cells, where synthesis for 0.909 ns at medium
effort left 2.1 ps and synthesis with ``SLVT`` cells 7.4 ps at 18.8%.

The port budgets count from the mean clock arrival at the registers, which
flat timing takes over the tiles' flops too and the tile models over the
top's own flops only. The two agree only while the top's own flops and the
tiles' flops are balanced at both corners. Routing moves the top's own flops
against the tiles by about 10 ps either way from run to run, so the routed
top's ECO stage measures the offset at SS and FF and, where it exceeds
4 ps, puts the buffer that balances both corners best before each tile
clock pin.

The port budgets stay in ns at the block's pins. Inside the tile they are
derived again in Tile port budgets, At 0.909 ns. The crossing bounds of
one ``dsp_clk`` period become 909 ps. A bound covers the wire from a
register or port in one domain to the first stage of a synchroniser in the
other, which is under 300 ps anywhere in the block.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for metal-only changes. The changes that this
design is most likely to need, and the cells that each takes, set the mix:

=================================== ==============================================================
Change                              Cells
=================================== ==============================================================
A new or changed read-only field    one AO22 (a 2:1 multiplexer with one inverter) into the read
                                    mux for each bit that changes, and two to four NAND or NOR
                                    gates to decode the address
A status or control bit             one flop, two or three NAND, NOR or inverters, one AOI or OAI
A data-path bit                     one flop, one XOR for a sum or a sign, one AOI or OAI for a
                                    carry or a saturation term
=================================== ==============================================================

A cluster serves any one of these. It holds two inverters, a buffer, two
NAND2, two NOR2, an AOI22, an OAI22, an XOR2, an AO22, two flops and a tie
cell, 14 cells in all (1.76 um2). ASAP7 has no 2:1 multiplexer cell, so the
AO22 with one of the inverters serves as one. The flops are ``DFFHQNx1``
without scan.

Clusters stand on a regular grid across each core, so that any net lies
within half a grid cell of one. ``flow/common/spares.tcl`` finds the core,
rows, macros and fixed cells by query, moves a point that falls on a macro or
its 2 um halo to the nearest free row in its grid cell, and drops it where
there is none. The tile takes 2 x 4 clusters, one in each 18.7 x 18.9 um cell,
so a rewired net is at most about 20 um long. The top lays 12 x 4 points over
its core. The 24 on the tiles and 6 on the SRAMs drop, which leaves 18
clusters, 12 in the band above the tiles and 6 beside the SRAM groups and the
control logic.

================ ======== ===== ========== ==================
Level            Clusters Cells Area (um2) Share of the core
================ ======== ===== ========== ==================
Tile             8        112   14.1       0.49%
Top              18       252   31.8       0.19% (less tiles)
================ ======== ===== ========== ==================

The spares are placed after global placement, so the start utilization
counts only the function. Their inputs are tied low and their outputs left
open. The gates and tie cells are marked dont-touch, so that repair neither
removes nor buffers them. The flops are left free, and repair may change
their threshold flavor but keeps them. An ECO clears the mark on the cells and tie
net that it uses. The spares are not on the scan chains, since the chains
take scan flops alone. They have no reader, so equivalence sees no logic in
them, and with constant inputs they add only leakage to the power figures.
Every size figure gives their count and area apart from the function's.

Revision 1.2 as a metal-only change
-----------------------------------

Release 1.3 implements revision 1.2 of the function, which lets a round
adopt its own result (Interface, Adoption), on release 1.2's routed top. It
changes only the top's metal and connects spare cells, so the tiles, the
outline, the pins and every placed cell of release 1.2 stay. The RTL change
is ``eco/rtl-1.3.patch``:

* ``CTRL.auto_adopt`` is one ``apb_clk`` flop beside ``mu`` and ``skip``, with
  the same write and reset, read back at bit 24.
* ``assens_command`` copies it into ``round_auto`` on the edge that takes
  ``mu`` and ``skip``. Like them it crosses as data that the ``CMD``
  handshake holds stable, without a synchroniser. The flag is cleared on
  every edge with ``dsp_reset | apb_reset_seen``, so an APB reset in a round
  cancels the round's automatic load.
* ``assens_adopt`` carries ``round_update & round_auto`` through three
  stages (``auto_load``), and the strobe becomes
  ``((synchronised & ~previous) | auto_load[2]) & ~mask``. The update is in
  the shadow set at ``U``, in the distribution register at ``U + 1`` and in
  the tiles' ``coef_data`` input register at ``U + 2``, so the third stage
  strobes the load at ``U + 3``.

The new flops are spare ``DFFHQNx1`` without scan and without a reset pin.
``CTRL.auto_adopt`` and ``round_auto`` take their resets through the gates in
front of their flops, and the ``auto_load`` stages rely on the mask (Clocks,
resets and modes). The
last stage drives the strobe, which must still reach the farthest tile's
clock gate in one cycle from a spare placed where the cluster grid put it.
Release 1.3 has its own functional and shift constraints, which name the
used spare flops in the bound on held data, because the spares keep their
instance names and the released constraints stay as they are (Design
review, R13-2).

The patch takes 23 of the top's 252 spares in 6 clusters: 5 flops, 5
inverters, 4 NOR2, 2 AOI22, 3 AO22, 2 XOR2 (the two ``REVISION`` bits, which
are logic of the read mux) and 2 buffers that repeat the 130 um wire from
the first load stage to the adopt unit. It changes the pins of 51 nets,
which are routed on M2 to M4 while every other wire is held, so V4 and the
layers above stay as released. The record of release 1.3 lists the cells
and their connections.

Risks
-----

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Risk
     - How it is tried
   * - Twelve multiplies a position at 1.0 GHz under the 28% SLVT cap
     - Worst slack and SLVT share at the first tile synthesis and placement
   * - Hold on the one-cycle hop, with no room in the top to pad
     - Flat hold at FF on every hop, and the top's own hold at sign-off
   * - The wrap (about 250 um a cycle, twice) and the adopt strobe (250 um)
     - Setup on both paths after the first top placement
   * - The top's utilization near 31% against 52%
     - The layout check at placement, and the pending miss while it stands
   * - Two facing macro pin edges (278 pins) in one 8.64 um channel
     - Channel overflow at the first top global route
   * - Supply of the unturned macros through M5 onto their M4 stripes
     - The first top power grid, whose check fails on an unconnected supply
   * - Abutted ``ctx`` pins, which the router must join across two blocks
     - The first top route and its connectivity check
   * - Hold buffers over 8% of cell area at either level
     - The hold-buffer share at each level after routing

Interface
=========

Assens-TX takes two payload streams, one per sideband, and drives the DAC of
one 50G lane with sixteen complex samples a cycle. Software configures it
through APB, and a monitor receiver feeds its adaptation through an error
stream. This page gives what you can see at the ports and registers, fully
enough to verify the block from them.

Clocks and resets
-----------------

=========== ========= ===============================================================
Port        Period    Use
=========== ========= ===============================================================
dsp_clk     1.0 ns    datapath, tiles, SRAMs, capture, LMS engine, coefficient store
apb_clk     10 ns     APB registers only, asynchronous to ``dsp_clk``
dsp_rst_n   async     active low, reset of the ``dsp_clk`` domain
apb_rst_n   async     active low, reset of the ``apb_clk`` domain
=========== ========= ===============================================================

Each reset is synchronised into both clock domains by two flip-flops and then
acts synchronously, because the scan flip-flops of the kit have no asynchronous
reset. In its own domain a reset passes one more register, which drives the
domain's reset tree. A domain therefore enters and leaves reset at the third
rising edge of its clock after its reset pin falls or rises (counting the
first edge that sees the new level as the first), or at the fourth when the
first flip-flop of the synchroniser settles to the old level. Every figure on
this page that crosses a synchroniser carries the same one-edge spread, given
as a range. An APB access whose setup phase ends at the fifth ``apb_clk`` edge
after ``apb_rst_n`` rises, or later, is served normally. One that ends at the
fourth is served normally when the APB domain left reset at the third edge, and
is otherwise refused as an access in the reset (below). The other domain sees
the reset pin through two flip-flops only, so ``STATUS.dsp_in_reset`` follows
``dsp_rst_n`` at the second ``apb_clk`` edge, or the third. A reset must be held low for at least 8 ``apb_clk`` cycles (80 ns). That
covers both synchronisers in both domains and one complete handshake between the
domains. It does not flush the datapath, whose registers have no reset: the DAC
ports are undefined for ``LATENCY`` plus 10 cycles after ``dsp_rst_n`` rises.

``dsp_rst_n`` alone
   Resets the ``dsp_clk`` control logic. The shadow set and every tile's
   coefficients return to the identity set, the live cosine and sine registers
   to 0 (so the DAC carries zeros until software applies a shift), and a
   capture round ends without an update. The round's copy of
   ``CTRL.auto_adopt`` is cleared, so no automatic load follows either.
   ``err_ready`` is low. The APB side sees ``STATUS.dsp_in_reset`` and refuses
   every ``CMD`` and ``ADOPT`` write. A command in flight is lost and its busy
   flag clears. APB registers keep their values, except ``STATUS`` and
   ``ROUND_CYCLES``. ``round_busy`` reads 0 while ``dsp_in_reset`` is 1. From
   the ``apb_clk`` edge after the one that sets ``dsp_in_reset`` until it
   clears, every other ``STATUS`` bit and ``ROUND_CYCLES`` read 0. The first
   status after the reset sets ``status_valid`` again with ``round_done``,
   ``round_timeout`` and ``ROUND_CYCLES`` at 0, and ``parity_error`` stays 0
   until the next ``STORE_LOAD``. No adopt results from the reset.

``apb_rst_n`` alone
   Resets the APB registers (staged values, ``CTRL`` with ``auto_adopt``, flags
   and requests) to 0.
   ``apb_pready`` is low while the APB domain is in reset, so no transfer
   completes. An access whose setup phase falls in the reset completes one
   cycle after the reset ends, with ``apb_pslverr`` set and no effect. The
   shadow set, the tiles' coefficients, the live cosine and sine and a
   running round are kept. The round goes on with its own ``mu`` and ``skip``
   and updates the shadow set, but the reset cancels its automatic load
   (Capture round). No command and no adopt results from the reset.

Both together
   Every control register of both domains is reset. The first access after the
   resets end is served normally.

Ports
-----

Sample ``p`` of a stream or DAC bus is bits ``[8p+7:8p]``, position 0 being the
earliest. The budgets are at the block's pins against the mean clock arrival at
its registers.

============== ===== ======= ========= ================================================ ==========
Port           Dir   Width   Clock     Description                                      Budget
============== ===== ======= ========= ================================================ ==========
stream_upper   in    128     dsp_clk   upper sideband payload, 16 samples               in 450 ps
stream_lower   in    128     dsp_clk   lower sideband payload, 16 samples               in 450 ps
dac_i          out   128     dsp_clk   DAC in-phase samples, from registers             out 550 ps
dac_q          out   128     dsp_clk   DAC quadrature samples, from registers           out 550 ps
err_data       in    64      dsp_clk   four complex errors a beat                       in 400 ps
err_valid      in    1       dsp_clk   beat valid                                       in 400 ps
err_ready      out   1       dsp_clk   beat accepted, from a register                   out 400 ps
apb_psel       in    1       apb_clk   APB3 select                                      in 4 ns
apb_penable    in    1       apb_clk   APB3 enable                                      in 4 ns
apb_pwrite     in    1       apb_clk   APB3 write                                       in 4 ns
apb_paddr      in    12      apb_clk   byte address, bits [1:0] ignored                 in 4 ns
apb_pwdata     in    32      apb_clk   write data                                       in 4 ns
apb_prdata     out   32      apb_clk   read data                                        out 4 ns
apb_pready     out   1       apb_clk   ready, 1 in every access phase outside APB reset out 4 ns
apb_pslverr    out   1       apb_clk   transfer refused                                 out 4 ns
scan_en        in    1       both      scan shift enable                                shift 3 ns
scan_in        in    18      both      chains 0 to 15 tiles, 16 dsp_clk, 17 apb_clk     shift 3 ns
scan_out       out   18      both      chain outputs                                    shift 3 ns
============== ===== ======= ========= ================================================ ==========

Error ``j`` (0 to 3) of a beat is I in ``err_data[16j+7:16j]`` and Q in
``err_data[16j+15:16j+8]``, both 8-bit signed.

Latency
-------

The block registers stream block ``t`` at ``dsp_clk`` edge ``t``. The DAC ports
show the same block after edge ``t + LATENCY``. ``LATENCY`` is given in the
table of fixed figures below, with the others that verification needs.

================ ======= =====================================================================
Figure           Value   Meaning
================ ======= =====================================================================
LATENCY          29      stream ports to DAC ports, in ``dsp_clk`` cycles
COEF_TO_DAC      4       tiles load a set at edge ``A``, the first block with it leaves after ``A + 4``
APPLY_TO_DAC     15      cosines and sines made live at edge ``E`` are used in every position from the
                         block that leaves after ``E + 15`` on, earlier blocks use the old values
AUTO_LOAD_EDGES  3       tiles load a round's update at edge ``U + 3``, ``U`` being the update edge
CAPTURE_OFFSET   16      capture row 0 leaves the DAC ports after edge ``R + 16``
TIMEOUT          8,160   a round without its 1,024 error beats ends at edge ``R + 8160``
================ ======= =====================================================================

Registers
---------

APB3 with no wait states: ``apb_pready`` is 1 in every access phase while the
APB domain is out of reset. ``apb_prdata`` and ``apb_pslverr`` are registered at
the end of the setup phase and valid in the access phase. A write takes effect
when its access completes, except ``ADOPT`` (see Adoption). An access that is
refused completes with ``apb_pslverr`` set and has no effect.

======= ================ ====== =====================================================================
Offset  Name             Access Fields
======= ================ ====== =====================================================================
0x000   ID               RO     ``0x41535458``
0x004   CTRL             RW     [4:0] ``mu``, [20:8] ``skip`` in beats, [24] ``auto_adopt``
0x008   CMD              WO     [3:0] command code (table below)
0x00C   ADOPT            WO     [0] write 1 to adopt the shadow set in every tile, 0 does nothing
0x010   STATUS           RO     flags (table below)
0x014   ROUND_CYCLES     RO     [13:0] length of the last round that ended, in ``dsp_clk`` cycles, kept while a
                                round runs, 0 after a ``dsp_rst_n``
0x018   STORE_ADDR       RW     [4:0] bin, [8] word (0: ``w[0..3]``, 1: ``w[4..7]``)
0x01C   STORE_WDATA0     RW     [31:0] bits 31 to 0 of a store word
0x020   STORE_WDATA1     RW     [13:0] bits 45 to 32 of a store word
0x024   STORE_RDATA0     RO     [31:0] bits 31 to 0 of the word read by ``STORE_READ``
0x028   STORE_RDATA1     RO     [13:0] bits 45 to 32
0x02C   REVISION         RO     [15:8] major, [7:0] minor revision of the function, ``0x00000102``
0x040   SHADOW_0 to _7   RW     [9:0] staged coefficient ``w[i]`` at ``0x040 + 4i``
0x080   COS_0 to _15     RW     [7:0] staged cosine of position ``p`` at ``0x080 + 4p``
0x0C0   SIN_0 to _15     RW     [7:0] staged sine of position ``p`` at ``0x0C0 + 4p``
======= ================ ====== =====================================================================

Reserved bits read 0 and are ignored on writes, so ``CMD`` takes its code from
[3:0] alone. Every other address, a write to a read-only register and
a read of a write-only one are refused. ``ID`` and ``REVISION`` are constants,
and every other register resets to 0.

``REVISION`` gives the revision of the function, not of the implementation,
and it changes only with a change of what this page describes. This page
describes revision 1.2, which release 1.3 implements and where ``REVISION``
reads ``0x00000102``. Releases 1.1 and 1.2 implement revision 1.1 and read
``0x00000101``. Revision 1.1 has no ``CTRL.auto_adopt``, so there bit 24 of
``CTRL`` is reserved and every round waits for an ``ADOPT``. A new
implementation of the same function, such as the faster speed grade of
release 1.2, keeps the value. Release 1.0 has no ``REVISION``, so there every
access to 0x02C is refused as well.

==== ============== ==================================================================================
Code Command        Action in the ``dsp_clk`` domain
==== ============== ==================================================================================
1    APPLY          the 16 staged cosines and sines become live in every position on one edge
2    CAPTURE        starts a capture round with ``CTRL.skip``, ``CTRL.mu`` and ``CTRL.auto_adopt``
3    SHADOW_WRITE   the shadow set becomes the 8 staged ``SHADOW_i`` values on one edge
4    SHADOW_READ    the staged ``SHADOW_i`` registers take the shadow set
5    STORE_LOAD     the shadow set takes bin ``STORE_ADDR.bin`` of the store, if its parity and valid bits hold
6    STORE_SAVE     both words of the bin take the shadow set, with parity, valid 1 and adapted
7    STORE_WRITE    word ``STORE_ADDR.word`` of the bin takes ``STORE_WDATA`` as written
8    STORE_READ     ``STORE_RDATA`` takes word ``STORE_ADDR.word`` of the bin
==== ============== ==================================================================================

Other codes are refused.

===== ================ =================================================================================
Bit   Flag             Meaning
===== ================ =================================================================================
0     dsp_in_reset     the ``dsp_clk`` domain is in reset
1     cmd_busy         a ``CMD`` is being carried to the ``dsp_clk`` domain
2     adopt_busy       an ``ADOPT`` is being carried
3     round_busy       a round was started and its end has not been seen yet, or no status has arrived
                       since a reset ended, 0 while ``dsp_in_reset``. Status arrives by the fifth
                       ``apb_clk`` edge after the later reset pin rises, so a ``STATUS`` read whose setup
                       phase ends on the sixth edge or later shows ``status_valid``.
4     round_done       the last round ended with an update, 0 while ``round_busy``
5     round_timeout    the last round ended by its timeout without an update, 0 while ``round_busy``
6     parity_error     the last ``STORE_LOAD`` found a parity error or an invalid word, valid when
                       ``cmd_busy`` falls, cleared by a good load
7     status_valid     the status from the ``dsp_clk`` domain has been refreshed since the last reset of
                       either domain
===== ================ =================================================================================

Configuration
-------------

Normal operation is set up in this order:

#. Write ``COS_p`` and ``SIN_p`` for the wanted shift and issue ``APPLY``.
#. Write ``SHADOW_0`` to ``SHADOW_7`` and issue ``SHADOW_WRITE``, or select a bin in
   ``STORE_ADDR`` and issue ``STORE_LOAD``.
#. Write 1 to ``ADOPT``. Every tile uses the set from one ``dsp_clk`` edge on.
#. For adaptation, write ``CTRL`` and issue ``CAPTURE``. Poll ``STATUS`` until
   ``round_busy`` is 0, read the result with ``SHADOW_READ`` and adopt it. With
   ``CTRL.auto_adopt`` set, the tiles load the result by themselves, and they
   hold it by the time ``round_busy`` reads 0 with ``round_done`` set.

Each command is carried by a request and acknowledge handshake, and the data it
takes (staged registers, ``CTRL``, ``STORE_*``) is held stable until
``cmd_busy`` clears. A command is therefore complete when ``cmd_busy`` reads 0.
Outside a reset the handshake takes six ``apb_clk`` cycles, and one more for
each of its two crossings into ``apb_clk`` (the acknowledge rising and falling)
whose first synchroniser stage settles late: six to eight. A ``STATUS`` read
whose setup phase ends on the first to sixth ``apb_clk`` edge after the edge that
completes the ``CMD`` write shows ``cmd_busy`` set, one that ends it on the ninth
edge or later shows it clear, and one on the seventh or eighth edge may show
either. The ``ADOPT`` request is launched one ``apb_clk`` edge before a ``CMD``'s
would be, so a ``STATUS`` read whose setup phase ends on the first to fifth edge
after the edge that completes the ``ADOPT`` write shows ``adopt_busy`` set, one
on the eighth edge or later shows it clear, and one on the sixth or seventh may
show either. The crossings into ``dsp_clk`` add at most 2 ns and move no
``apb_clk`` edge.

A command acts in the ``dsp_clk`` domain on the third ``dsp_clk`` edge after the
``apb_clk`` edge that completes the ``CMD`` write, or on the fourth when the
first synchroniser stage settles late, counted as in Clocks and resets.
``STORE_LOAD`` writes the shadow set three edges after that edge, and the
round's edge ``R`` (Capture round) is the edge after the one on which
``CAPTURE`` acts.

Adoption
--------

The shadow set in the ``dsp_clk`` domain feeds every tile's coefficient input
continuously, through equal register stages. An adopt makes every tile load
that input on one ``dsp_clk`` edge, so the tiles always hold one complete set.
The shadow set itself changes only on single edges (``SHADOW_WRITE``,
``STORE_LOAD`` or an update), so an adopt that meets a change loads either the
old set or the new one, never a mix.

The request is launched at the end of the setup phase of the ``ADOPT`` write,
one ``apb_clk`` period before the access completes. It passes one two-stage
synchroniser, and the tiles load on the third ``dsp_clk`` edge after the launch,
or the fourth when the first stage misses. Both come before the access
completes, so the new set is in use no later than the completing edge.

``adopt_cycles`` counts the ``dsp_clk`` edges after the ``apb_clk`` edge that
completes the ``ADOPT`` write up to and including the edge at which the tiles
load the new set, found at the DAC ports as the first block with the new set
less ``COEF_TO_DAC``. It is 0 when the load comes first. The requirement is 3 at
most.

A round started with ``CTRL.auto_adopt`` set adopts its own result. When it
ends with an update at edge ``U`` (``R + ROUND_CYCLES``), every tile loads the
updated set at edge ``U + AUTO_LOAD_EDGES``. The update is written into the
shadow set at ``U`` and reaches the tiles' coefficient inputs through the two
register stages at ``U + 1`` and ``U + 2``, so ``U + 3`` is the first edge at
which the tiles can load it. The load uses the adopt's strobe, and the tiles
again change from one whole set to another on one edge.
``auto_adopt_cycles`` counts the ``dsp_clk`` edges after ``U`` up to and
including the edge at which the tiles load the update, found at the DAC ports
as for ``adopt_cycles``. It is 3 for every such round, and the requirement is
3 at most.

Capture round
-------------

``CAPTURE`` starts a round. The ``dsp_clk`` domain takes ``CTRL.skip``,
``CTRL.mu`` and ``CTRL.auto_adopt`` on the edge before ``R`` and keeps them
for the round, so a later write to ``CTRL`` acts on the next round. It raises
``err_ready`` from a register after edge ``R``. ``err_ready`` is low between
rounds, so its rise marks the window for the monitor:

* Row ``c`` (0 to 255) of the capture holds the precompensator inputs of the
  block that leaves the DAC ports after edge ``R + 16 + c``. The sample before
  row 0 is kept too, for tap 1.
* A beat is taken at every edge at which ``err_valid`` and ``err_ready`` are 1.
  Beats are counted from 0. The first ``skip`` beats are discarded. Beat ``b``
  after them carries the errors of window samples ``4b`` to ``4b + 3``.
* ``err_ready`` falls at the edge that takes the 1,024th kept beat, so beats
  beyond the window are never taken.

The correlation starts once the last capture row is written (the capture
memories have one port), and reads each group of four beats once they are all
written. It handles one sample a cycle. All coefficients of the shadow set are
updated on one edge, ``round_done`` is set and ``ROUND_CYCLES`` holds the count
from ``R`` to that edge.

A monitor that sends at least one beat every four cycles after a skip of at
most 1,000 beats completes the update within 8,192 ``dsp_clk`` cycles of the
``CAPTURE`` command. ``update_cycles`` is measured as the ``dsp_clk`` cycles from
the ``apb_clk`` edge that completes the ``CAPTURE`` write to ``R`` (seen at
``err_ready``), plus ``ROUND_CYCLES``.

If the 1,024th kept beat is not taken at or before edge ``R + 8160``, the round
ends at that edge. ``err_ready`` falls, ``round_timeout`` is set,
``ROUND_CYCLES`` reads 8,160 and the shadow set is not changed. A ``dsp_rst_n``
during a round drops it without an update.

Only a round that was started with ``auto_adopt`` set and ends with an update
loads the tiles by itself (Adoption). A round started with ``auto_adopt`` 0,
one that times out and one that a ``dsp_rst_n`` drops load nothing, and the
tiles keep their set until an ``ADOPT``. An ``apb_rst_n`` in a round cancels
its automatic load as well. The round still ends with its update, which
stays in the shadow set for an ``ADOPT``. Counted at the pin, the load is
cancelled when ``apb_rst_n`` falls after the ``CAPTURE`` write and before edge
``U``, except that a fall in the last cycle before ``U`` leaves the load in
place when the first synchroniser stage settles late. A reset whose pin falls
after ``U`` leaves the load at ``U + 3``.

At one beat in four cycles from ``R`` with a skip of 1,000, the update lands at
``R + 8127``. At one beat a cycle with no skip, it lands at ``R + 4379``, because
the correlation waits for the last capture row. For any other monitor the
update edge is free, and it lies within the 8,192 cycles above for every
monitor that keeps that rate.

Status
------

The ``dsp_clk`` domain sends its round status to the APB registers over a
four-phase request and acknowledge handshake that runs all the time. The status
word holds whether a round runs, ``round_done``, ``round_timeout``,
``ROUND_CYCLES`` and a bit that toggles at the end of every round. The
``dsp_clk`` side raises the request when it sees the acknowledge low, loads a new
word on that edge and keeps it until the next rise. It drops the request when it
sees the acknowledge high. The APB side copies the word into its mirror one
``apb_clk`` edge after it sees the request high and raises the acknowledge on
the same edge, and it drops the acknowledge one edge after it sees the request
low. Each side sees the other's signal through a two-stage synchroniser.

``round_busy`` reads 1 from the ``CAPTURE`` write until the mirror shows that
round's end. It falls on the edge that loads the mirror with the toggled bit.
A ``STATUS`` read returns the flags as they stand before the edge that ends its
setup phase.

The round's last edge is the edge that writes the update (``R + ROUND_CYCLES``),
or ``R + 8160`` after a timeout. The status word changes on the update edge,
but one edge after ``R + 8160`` in a timeout. The bound below runs from the
round's last edge to the edge that ends the setup phase of the first ``STATUS``
read that shows ``round_busy`` 0, when you poll ``STATUS`` back to back, one read
every two ``apb_clk`` cycles. The worst case is a word loaded on the round's
last edge, which still shows the round, so that the end waits for the whole
next handshake. Each wait for an edge of the receiving clock is taken at a full
period, because the two clocks have a free phase. Each crossing may take one
more edge when its first stage settles late.

================================================ ==============================================
Step                                             Longest time
================================================ ==============================================
request rise into ``apb_clk``, acknowledge rise  ``4 T_apb``: an edge to wait for, a late first
                                                 stage, the second stage and the acknowledge
acknowledge rise into ``dsp_clk``, request fall  ``4 T_dsp``, in the same way
request fall into ``apb_clk``, acknowledge fall  ``4 T_apb``
acknowledge fall into ``dsp_clk``, new word      ``4 T_dsp``
request rise into ``apb_clk``, mirror loaded     ``4 T_apb``
read set up on the next edge                     ``T_apb``, and it shows ``round_busy`` 0
back-to-back polling reaches a setup edge        ``T_apb``
================================================ ==============================================

The sum is the bound

   ``t_round_busy = 14 T_apb + 8 T_dsp``

after the update edge, and ``14 T_apb + 9 T_dsp`` after a timeout. Five first
stages settling late account for ``3 T_apb + 2 T_dsp`` of it, so with none of
them late the bound is ``11 T_apb + 6 T_dsp``. In ``dsp_clk`` cycles, rounded up,
the bound is:

========== ========== ============================== ==============================
``T_dsp``  ``T_apb``  Every first stage on time      Five first stages late
========== ========== ============================== ==============================
1.0 ns     10 ns      116 ns, 116 cycles             148 ns, 148 cycles
0.909 ns   10 ns      115.5 ns, 128 cycles           147.3 ns, 163 cycles
========== ========== ============================== ==============================

After a timeout each figure is one ``dsp_clk`` cycle longer. Releases 1.0 and
1.1 take one ``apb_clk`` cycle more (``15 T_apb + 8 T_dsp``), because there the
capture flag holds ``round_busy`` until the edge after the mirror shows the
round's end.

Collisions
----------

Requests that meet on one register or resource have these outcomes.

=========================================================== =======================================================
Requests                                                    Outcome
=========================================================== =======================================================
``CMD`` write while ``cmd_busy``                            refused
``ADOPT`` write while ``adopt_busy``                        refused
``CMD`` or ``ADOPT`` write while ``dsp_in_reset``           refused, whatever ``ADOPT[0]`` holds
``CAPTURE``, ``SHADOW_WRITE`` or ``STORE_LOAD`` in a round  refused while ``round_busy`` is 1 (also from the update
                                                            edge until ``STATUS`` shows the end, and before the
                                                            first status after a reset), because the update owns
                                                            the shadow set
``CAPTURE`` while a capture runs                            refused (``round_busy``)
``COS_p``/``SIN_p`` write during ``APPLY``                  refused, the staged values are held
``SHADOW_i`` write during ``SHADOW_WRITE``/``SHADOW_READ``  refused
``STORE_*`` write during a store command                    refused
``CTRL`` write during ``CAPTURE``'s handshake               refused
``CTRL`` write in a round                                   served, ``auto_adopt``, ``mu`` and ``skip`` act on the next round
``ADOPT`` while the update writes the shadow set            the tiles load the old or the new set, whole
``ADOPT`` and ``SHADOW_WRITE``/``STORE_LOAD`` at once       likewise, old or new set
``ADOPT`` around an automatic load at ``U + 3``             an adopt loading by ``U + 2`` takes the old set, ``U + 3``
                                                            then loads the new one, ``ADOPT`` handshake as usual
``apb_rst_n`` in a round with ``auto_adopt``                the round updates the shadow set, no automatic load
                                                            (Capture round)
``SHADOW_READ`` during a round                              served, returns the set before or after the update
``STORE_SAVE`` during a round                               served, saves the set before or after the update, with
                                                            that set's adapted bit
APB and the ``dsp_clk`` side on the coefficient store       never meet, only commands access the store
Error beats beyond 1,024                                    not taken (``err_ready`` is low)
Error beats before the skip ends                            taken and discarded
=========================================================== =======================================================

Two commands never meet in the ``dsp_clk`` domain, because ``CMD`` carries one at
a time. ``ADOPT`` is not refused while ``cmd_busy`` is 1. An ``ADOPT`` written in the
access right after a ``SHADOW_WRITE`` or ``STORE_LOAD`` takes the new set. The
order of requests issued within one synchroniser delay of a reset assertion is
free: they may or may not take effect.

Integration of release 1.3
==========================

Release 1.3 implements revision 1.2 of the function, in which a capture round
can adopt its own result. It is release 1.2's routed top with a metal-only
change that connects spare cells, at the same 0.909 ns as release 1.2. The
tiles and their views, the block's outline and its pins are those of release
1.2, so a floorplan made for 1.2 takes 1.3 unchanged. Everything in
Integration of release 1.2 holds for 1.3 except what this document gives.
What changes for you is one register bit, the value of ``REVISION`` and how
the tiles take a round's result. The Interface document describes revision
1.2 in full.

Registers
---------

================ ====== ================================ ================================================
Register         Offset Revision 1.1 (releases 1.1, 1.2) Revision 1.2 (release 1.3)
================ ====== ================================ ================================================
``CTRL``         0x004  [4:0] ``mu``, [20:8] ``skip``    adds [24] ``auto_adopt``, read-write, reset 0
``REVISION``     0x02C  ``0x00000101``                   ``0x00000102``
================ ====== ================================ ================================================

Bit 24 of ``CTRL`` is reserved in revision 1.1, where a write to it has no
effect. Software that writes ``CTRL`` with that bit set now turns the
automatic load on, so clear it unless you want the load. You can tell the
revisions apart by reading ``REVISION``, and release 1.0 refuses that read.

Automatic load
--------------

With ``CTRL.auto_adopt`` set when you issue ``CAPTURE``, the round loads its
result into the tiles by itself. The round takes the bit together with ``mu``
and ``skip``. A ``CTRL`` write during ``CAPTURE``'s handshake is refused as
before, and one later in the round acts on the next round. A round that ends
with an update at edge ``U`` makes every tile load the updated set at
``dsp_clk`` edge ``U + 3``, the first edge at which the tiles' inputs hold it.
The tiles change from one whole set to the next on that edge, and the first
block with the new set leaves the DAC ports after ``U + 3 + COEF_TO_DAC``.
You find ``U`` at the ports as ``ROUND_CYCLES`` edges after edge ``R``, the
edge after which ``err_ready`` rises. The load is timed by
``auto_adopt_cycles``, which counts from the update edge as ``adopt_cycles``
counts from the ``ADOPT`` write, and which is 3 against a requirement of 3 at
most.

The load comes long before ``STATUS`` can show the round's end, so the tiles
hold the new set once ``round_busy`` reads 0 with ``round_done`` set. You need
no ``ADOPT`` for such a round. An ``ADOPT`` is still served with its usual
handshake, and one whose load falls on ``U + 2`` or earlier takes the old set,
which ``U + 3`` then replaces. A round started with ``auto_adopt`` 0 behaves as
in revision 1.1, and so does a round that times out or that a ``dsp_rst_n``
drops. None of them loads the tiles.

Resets
------

Reset lengths and synchronisation are those of release 1.2. Two things
change with the new bit.

* ``apb_rst_n`` clears ``CTRL.auto_adopt`` and cancels the automatic load of a
  running round. The round goes on with its own ``mu`` and ``skip`` and writes
  its update into the shadow set, where ``SHADOW_READ`` or an ``ADOPT`` can
  take it. The load is cancelled when the pin falls before edge ``U``, and it
  still takes place when the pin falls after ``U``. A fall in the last cycle
  before ``U`` may go either way, depending on the synchroniser. Write ``CTRL``
  again after an APB reset if the next rounds are to load by themselves.
* ``dsp_rst_n`` drops a running round without an update and without a load,
  and the tiles return to the identity set. ``CTRL`` keeps its value, so the
  next ``CAPTURE`` runs with ``auto_adopt`` as you left it.

Constraints
-----------

Release 1.3 has functional and shift constraints of its own
(``constraints/assens_tx_metal.func.sdc`` and ``.shift.sdc``). They are
release 1.2's with one more register in the bound on data held across the
clock domains: ``spare_0_3_11``, the spare flop that now holds
``CTRL.auto_adopt``. The round's flag is in the ``dsp_clk`` domain and needs
no exception. The spares keep their instance names, and release 1.2's
constraints stay as released. The hand-off folder's constraints are
resolved from these files.

Scan
----

The five new flops (``CTRL.auto_adopt``, the round's flag and the three stages
of the automatic load) are spare flops without scan, so the 18 chains and
their lengths are release 1.2's. The stages have no reset. Either reset holds
the load strobe low until they are flushed, which every reset of the minimum
length covers.

Spare cells
-----------

The change uses 23 of the top's 252 spare cells, in 6 of its 18 clusters,
and no spare of the tiles:

=============== ============== ====== ============================================================
Cluster         Place          Used   Function
=============== ============== ====== ============================================================
``spare_0_3``   x 12, y 111    6      ``CTRL.auto_adopt`` and its read-back at bit 24
``spare_1_3``   x 32, y 111    9      the round's flag, the first load stage, ``REVISION`` bit 1
``spare_4_3``   x 126, y 111   1      ``REVISION`` bit 0
``spare_2_2``   x 66, y 82     1      repeater of the first load stage
``spare_3_2``   x 92, y 82     1      repeater of the first load stage
``spare_5_2``   x 136, y 82    5      the second and third load stages and the strobe
=============== ============== ====== ============================================================

Places are the clusters' middles in um. The hand-off folder's
``assens_tx/spares.txt`` lists every spare with its place, and gives the
connections of each used one. The other 229 stay tied low for a later
change, 12 clusters of them untouched.

Arithmetic
==========

This page defines every result of the datapath bit for bit. The reference model
(``model/assens_model.py``) follows it, and the testbench checks the DAC ports
against the model's vectors.

Samples and notation
--------------------

A stream carries sixteen 8-bit two's complement samples a cycle. Sample ``p`` of
block ``t`` is sample ``n = 16 t + p`` of the stream, and position 0 is the
earliest. Inside the datapath, samples are 10 bits wide. Each stage rounds and
saturates its own result, using two operators:

``rnd(v, s)``
   ``v / 2^s`` rounded to the nearest integer, with ties away from zero. For
   ``v >= 0`` this is ``(v + 2^(s-1)) >> s``, and for ``v < 0`` it is
   ``-((-v + 2^(s-1)) >> s)``. For example, ``rnd(5, 1) = 3`` and
   ``rnd(-3, 1) = -2``.

``satN(v)``
   ``v`` clamped to ``[-2^(N-1), 2^(N-1) - 1]``.

Hilbert pair
------------

Each stream ``x`` (upper ``xu`` and lower ``xl``) gives an in-phase part, the centre
tap scaled to 10 bits, and a quadrature part from an 11-tap antisymmetric filter
with three distinct coefficients:

.. code-block:: text

   I[n] = 4 x[n-5]
   Q[n] = sat10( rnd( 40 (x[n-6] - x[n-4]) + 12 (x[n-8] - x[n-2]) + 5 (x[n-10] - x[n]), 4 ) )

The coefficients are 64 times 0.625, 0.1875 and 0.078, a windowed ideal
Hilbert transformer, and each is a sum of two powers of two. Relative to ``I``,
the magnitude of ``Q`` follows the table below. Samples near full scale with
alternating signs drive ``Q`` into saturation.

=============== ======= ======= ======= ======= ======= =======
Frequency (fs)  1/32    1/16    1/8     1/4     3/8     7/16
=============== ======= ======= ======= ======= ======= =======
Gain of ``Q``   0.582   0.969   1.039   1.031   1.039   0.969
=============== ======= ======= ======= ======= ======= =======

SSB mixer
---------

The two sidebands are added and subtracted first, then rotated once by the
position's cosine and sine registers ``cos_p`` and ``sin_p`` (8-bit signed):

.. code-block:: text

   a = Iu + Il     b = Qu + Ql     c = Iu - Il     d = Qu - Ql        (11 bits)
   Im[n] = sat10( rnd( a cos_p - b sin_p, 7 ) )
   Qm[n] = sat10( rnd( c sin_p + d cos_p, 7 ) )

A shift of ``m/16`` of the sample rate uses ``cos_p = sat8(round(128 cos(2 pi m p / 16)))``
and ``sin_p`` alike with the sine. Because ``n = 16 t + p``, the phase of every
sample depends on its position alone, so one pair of registers a position
serves every block. Note that 128 saturates to 127. Position 1 at ``m = 1``
uses (118, 49).

Guard-band notch
----------------

A symmetric 5-tap filter removes the band around the carrier. It is applied to
``Im`` and to ``Qm`` separately, with ``u`` standing for either:

.. code-block:: text

   v[n] = sat10( rnd( -2 (u[n] + u[n-4]) - 4 (u[n-1] + u[n-3]) + 12 u[n-2], 4 ) )

Its response is ``(6 - 4 cos w - 2 cos 2w) / 8``:

=============== ======= ======= ======= ======= ======= ======= =======
Frequency (fs)  0       1/32    1/16    1/8     1/4     3/8     1/2
=============== ======= ======= ======= ======= ======= ======= =======
Gain            0       0.029   0.111   0.396   1.000   1.104   1.000
=============== ======= ======= ======= ======= ======= ======= =======

The gain peaks at 1.125 (near fs/3), so a full-scale tone there saturates.

Precompensator
--------------

A widely linear 2 x 2 filter with ``PRECOMP_TAPS`` taps (``T``, 2 in this design)
corrects the modulator's imbalance. Coefficient ``w[i]`` is signed 10-bit with
1.0 at 256, and ``i = 4k + 2r + c`` for tap ``k``, output row ``r`` and input
column ``c`` (0 for I, 1 for Q). With ``xI`` and ``xQ`` the notch outputs:

.. code-block:: text

   yI[n] = sat8( rnd( sum over k of ( w[4k]   xI[n-k] + w[4k+1] xQ[n-k] ), 10 ) )
   yQ[n] = sat8( rnd( sum over k of ( w[4k+2] xI[n-k] + w[4k+3] xQ[n-k] ), 10 ) )

``yI`` and ``yQ`` leave on ``dac_i`` and ``dac_q``. The shift of 10 removes the
coefficient scale (8 bits) and the internal scale of 4. The identity set is
``w[0] = w[3] = 256`` with every other coefficient 0. It passes ``rnd(x, 2)``.

Coefficient word
----------------

A set is ``4 T`` coefficients, 80 bits at two taps. Each coefficient store word
is 46 bits and holds four coefficients:

============ ==========================================================
Bits         Content
============ ==========================================================
[11j+9:11j]  coefficient ``j`` of the word (``j`` = 0 to 3)
[11j+10]     parity of coefficient ``j`` (XOR of its 10 bits)
[44]         valid
[45]         adapted (the set was last written by an update)
============ ==========================================================

Word 0 holds ``w[0]`` to ``w[3]`` and word 1 holds ``w[4]`` to ``w[7]``. Three taps
would need 120 bits a set, more than the two words give, so ``PRECOMP_TAPS`` is
1 or 2 with these memories.

LMS update
----------

The update correlates 4,096 captured precompensator inputs with the 4,096
complex errors sent by the monitor receiver. With ``e_0`` and ``e_1`` the I and
Q error (8-bit signed) and ``x_0``, ``x_1`` the captured ``xI``, ``xQ``:

.. code-block:: text

   g[4k + 2r + c] = sum for n = 0 to 4095 of e_r[n] x_c[n-k]
   w_new[i] = sat10( w[i] - rnd(g[i], mu) )      for mu >= 1
   w_new[i] = sat10( w[i] - g[i] )               for mu = 0

``x[-1]`` is the sample just before the capture window. The sums cannot exceed
30 bits. The step ``mu`` (0 to 31) comes from the ``CTRL`` register. ``w`` is the
shadow set on the edge that writes the result, and all coefficients change on
that one edge.

Start-up
--------

Datapath registers are not reset. The model starts with all history at zero,
and the DAC ports are undefined until ``LATENCY`` plus 10 cycles after the
streams and the configuration have been driven.

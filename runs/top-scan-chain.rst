Top scan chain 16
=================

The scan shift check (``make check-scan-top``) ran on the first routed top
and failed on chain 16, the top's ``dsp_clk`` chain::

   SCAN CHAIN 16 FAIL ... scan_out[16] unknown

The capture row registers sit behind a clock gate
(``u_round.u_capture.u_capture_gate``), and the top's scan swap had left the
gate's test enable on its tie cell. In shift mode those registers got no
clock, so the chain could not shift through them. The tile's swap connects
every clock gate's test enable to ``scan_en``, but the top's own swap, which
passes over the SRAMs, did not.

The top's swap now opens every clock gate with ``scan_en`` as well (commit
1e1eca0). After the rebuild:

============= =============================== ===============================
Chain         Before                          After
============= =============================== ===============================
0 to 15       1,322 or 1,323 flops, pass      1,322 or 1,323 flops, pass
16            unknown output, fail            3,835 flops, inverted, pass
17            532 flops, pass                 532 flops, pass
============= =============================== ===============================

Capture mode was not simulated.

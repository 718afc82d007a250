Own checks on bad inputs
========================

Each of the project's own checks was run on a bad input at commit 8544030, on
the build of
``make-signoff.rst`` (third run), and failed for the stated reason:

======================= ================================================================ ==========================================
Check                   Bad input                                                        Result
======================= ================================================================ ==========================================
``check-scan-tile``     tile netlist with chain 0 cut (``check-scan-tile-bad``)          ``SCAN CHAIN 0 FAIL``
``check-scan-top``      top netlist with chain 17 cut (``check-scan-top-bad``)           ``SCAN CHAIN 17 FAIL``
``check-xprop``         top netlist with ``err_ready``'s register data open; tile        ``xprop: unknown err_ready``;
                        netlist without its reset (``check-xprop-bad``)                  ``xprop: unknown dac_i/q``
``check-sync``          the bench built without the synchroniser model                   ``SYNC FAIL: no adopt loaded on the 4th
                        (``check-sync-bad``)                                             edge``
``check-flat-timing``   one model slack moved by 25 ps (``check-timing-bad``)            ``slacks differ by over 10.0 ps``
``check-views``         one tile view arc moved by 25 ps (``check-timing-bad``)          ``arcs differ by over 10.0 ps``
``check-clock``         the block's latest flop 120 ps later (``check-timing-bad``)      ``block insertion .* over`` (643.5 ps)
``check-cells``         3,000 more SLVT cells in the tile (``check-timing-bad``)         ``tile SLVT share 32.00% over 28.0%``
``check-layout``        the hand-written bad floorplan (``check-layout-bad``)            9 of 9 checks failed
``check-block-views``   the block's TT view standing for its SS view                     ``FAIL block views``, 2,724 of 2,776 arcs
                        (``check-block-views-bad``)                                      over 10 ps
``check-handoff``       a copy of the folder whose block abstract is 0.054 um wider;     ``outline of the abstract ... is not that
                        a copy without ``assens_tx_FF.lib`` (``check-handoff-bad``)      of the layout``; ``missing or empty``
``check-utilization``   the first outline, 328.32 x 129.60 um (``outline-trials.rst``)     ``top starts at 47.3%, not within 1.0``
======================= ================================================================ ==========================================

The two hand-off checks were run on their bad inputs at commit 0d477f6, on
the build of ``handoff.rst``.

``check-timing-bad`` changes one figure in a copy of ``build/timing`` for each
check and leaves the good results as they are; it is part of ``make signoff``.

On the outline of 320.544 x 127.44 um the clock check's bad input of 60 ps
stayed under the limit and was not caught (``make signoff`` at 2008d05). It
moves the latest flop by 120 ps since commit 262b89e, and ``make
check-timing-bad`` on the build of that run then caught all four bad inputs
(``block insertion 643.5 ps over 590``).

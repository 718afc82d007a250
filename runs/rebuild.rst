Rebuild of both levels
======================

Both levels were rebuilt from commit 1e1eca0 with ``make tile-final tile-views
top-final top-report``, after the tile's reset register (d9f4c38) and the top's
scan fix (1e1eca0). The tile took 30 s from synthesis to its views and the top
72 s from synthesis to its reports, on 4 threads.

=============================== ==================== ====================
Figure                          Tile                 Top
=============================== ==================== ====================
Setup WNS at SS                 +24.1 ps             +95.4 ps
Hold WNS at FF                  +5.5 ps              +7.3 ps
Insertion at SS                 307.4 ps (mean)      529.2 ps (latest)
Skew at SS                      5.9 ps               36.3 ps
Cells, area                     13,284, 2,039.5 um2  28,483, 3,713.4 um2
SLVT share of cells             9.42%                3.76%
Hold cells, share of area       4.75%                6.77%
Tile views against the layout   1,484 checks within 10 ps at SS, TT and FF
=============================== ==================== ====================

The scan check then passed on all 18 chains of the top, and the four-state
check on the RTL and on both netlists. The same layout went to the first full
sign-off of both levels (``runs/signoff/``).

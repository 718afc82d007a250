RTL freeze
==========

The RTL is frozen at commit d9f4c38. From here on an RTL change needs a reason
from a report, a review or a failing test, and goes in with that reason
recorded here.

Changes before the freeze
-------------------------

Only one change to the RTL was called for after the units landed:

============ ================================================= ==========================================
Commit       Change                                            Reason
============ ================================================= ==========================================
d9f4c38      the tile registers ``dsp_rst_n`` on entry          the reset came from the top's reset register
                                                               across the row straight into the clock
                                                               gate's enable, the tile's tightest port
                                                               path (650 ps budget, 7 ps short with SLVT
                                                               in the first synthesis)
============ ================================================= ==========================================

Runs that found nothing to change in the RTL
--------------------------------------------

* The testbench, first run: three disagreements with the specification,
  settled in the specification (``bench-first.rst``).
* The full sign-off of the tile (SIGNOFF PASS) and of the top (25 checks
  passed, the four failures in the layout and the configuration).
* Mutants: 26 of 30 caught over all modules and 20 of 20 in control logic at
  the top, 30 of 30 and 17 of 17 in the tile's draw. The survivors are listed
  in ``tb/README.rst``.
* Coverage: 100% of lines (575) and branches (236).
* The scan shift and four-state checks on both levels' final netlists.

Changes after the freeze
------------------------

============ ================================================= ==========================================
Commit       Change                                            Reason
============ ================================================= ==========================================
ad832e0      ``assens_sync`` gains a simulation model of a     review case 12 asks for the adopt's extra
             first stage that settles late, under a macro      edge to be seen in simulation
             that synthesis never defines                      (``sync-model.rst``); the synthesized
                                                               netlists of both levels kept their digests
============ ================================================= ==========================================

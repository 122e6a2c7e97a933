Tile strap pitch, scan_en margin and a passing sign-off
=======================================================

The tile was rebuilt from a clean checkout on a new machine (commit
``9cc8547``, 1 minute 54 seconds from synthesis to views at eight threads)
and given a whole sign-off run with ``--record``. It failed one item, and
the project's own drop map still read the tile over its share. Two flow
changes followed, and a second whole run passed.

First run
---------

::

   FAIL  slack        29 of 30 items passed
         fail setup/shift/SS: -0.000763 ns (at least 0), scan_en to
         g_stage[1].u_stage.r2_header[567]$_DFF_P_/SE; 1 of 24566 endpoints miss

The flow's own extraction read the same path at +8.2 ps. The path is
scan_en's buffer tree with three hold buffers at its end, which the shift
mode's -40 ps input hold budget calls for, so it has little room either
way. The flow now repairs the scan_en paths against a budget 10 ps tighter
than the shift mode's (``free_scan_enable`` in ``flow/tile/load.tcl``).

The mutants check passed, but four mutants survived: an ALU compare operand
bit and three byte enables of a write-back insert. The tile's design
description ran only the workload through the tile, so the other nine runs
of the bench never judged a tile mutant. The tile now runs every bench run,
and the smoke run compares a field with itself in every stage, so that
each bit of both compare operands decides a result. All 50 of the tile's
mutants are then caught.

Drop map
--------

``make ir-maps`` read the tile alone at 3.06 mV (VDD) and 2.92 mV (VSS) at
the workload's power, 0.547% and 0.522% at 1.25 times, against the 0.5%
share. The worst cells were clock leaves and stage 0 header registers at
x = 7.5 to 9 um, midway between two M5 pairs 5.4 um apart::

   clkbuf_leaf_3__08186_,VDD,M1,8.5320,24.5700,0.696935

A trial with pairs every 2.7 um (the exit-edge pair then coincides with a
regular one and was dropped) routed clean at eight threads and read 1.66 mV
and 1.89 mV in the map, with the power table of the earlier layout scaled to
the new cells. This was the third change to the tile's grid for its drop,
after the offset of the pairs and the extra exit pair, and the first to
bring the map under the share.

Second run
----------

=============================  ===================  ===================
Figure                         First run            Second run
=============================  ===================  ===================
Verdict                        FAIL (slack)         SIGNOFF PASS
Setup at SS, func / shift      +43.4 / -0.8 ps      +43.4 / +22.7 ps
Hold at FF                     +6.0 ps              +6.2 ps
Drop VDD / VSS at 1.0 x        0.355% (earlier)     0.211% / 0.232%
Power at the workload (TT)     27.02 mW             27.08 mW
Cell area                      4,695.8 um2          4,690.6 um2
Mutants caught                 26 + 20 of 30 + 20   30 + 20 of 30 + 20
Coverage, lines / branches     100% / 100%          100% / 100%
DRC (36 of 126 windows)        pass                 pass
Router markers                 0                    0
=============================  ===================  ===================

The second run (``signoff run signoff/ppe_tile.toml -j 4 --record``, 47
minutes) passed all 26 checks that apply, and its figures are in
``runs/signoff.csv``. Port skew is at most 7.1 ps in either mode against
44.5 ps, and the worst slew is 191 ps against 320 ps.

Not run here
------------

The project's drop map was not repeated on the rebuilt tile in this record;
its figures are in the top's record of the same day.

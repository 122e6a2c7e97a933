Tile sign-off
=============

The routed tile was signed off twice in full (``signoff run
signoff/ppe_tile.toml -j 8 --out build/signoff/ppe_tile_full``), with a
partial run between, on ``final.def``, ``final.gds`` and ``1_synth.v``. Each
full run took 33 to 34 minutes on 8 threads.

First run
---------

Three checks failed:

::

   FAIL  slack        26 of 30 items passed, 174 s
         fail setup/shift/SS: -0.30484 ns (at least 0), scan_en to g_stage[1].u_stage.u_gate_r3.u_icg/SE; 7669 of 24566 endpoints miss, by 745.5 ns in all
         fail setup/shift/TT: -0.10946 ns (at least 0), scan_en to g_stage[1].u_stage.u_gate_r3.u_icg/SE; 2587 of 24566 endpoints miss, by 65.16 ns in all
         fail setup/shift/FF: -0.008688 ns (at least 0), scan_en to g_stage[1].u_stage.u_gate_r3.u_icg/SE; 3 of 24566 endpoints miss, by 0.02131 ns in all
         fail hold/shift/FF: -0.010003 ns (at least 0), scan_en to g_stage[0].u_stage.r0_header[512]$_DFF_P_/SE; 59 of 24566 endpoints miss, by 0.199 ns in all
   FAIL  gatesim      0 of 2 items passed, 1594 s
         fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: ppe_egress.sv:113: Assertion failed in ppe_tb.dut.u_egress.egress_source: 'assert' failed.
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for ppe_tile: run once with --record, and commit it

**slack.** ``scan_en`` carries the shift mode's budget of 4,650 ps, which
leaves 350 ps inside the tile, but its buffer tree to 8,198 scan-enable pins
had never been timed. The functional constraints hold it at 0, and the flow
freed it during repair without a delay on it, so only its slew and load were
repaired. The worst path ran through five buffers (420 ps) into a clock
gate's test enable, whose clock arrives about 110 ps ahead of the registers
and which needs 97 ps of setup at SS. The repair stages now free ``scan_en``
with the shift budget counted at the functional period (539 ps of input
delay, -40 ps for hold), so that setup repair rebuilds its tree and hold
repair pads its fastest branches. The setup repair after the tree added 236
buffers for it.

**gatesim.** The assertions ``egress_source`` in ``ppe_egress`` and
``result_source`` in ``ppe_lookup`` fired at time 0 in every run from a
random or all-ones start, on the synthesized and on the final netlist alike,
before any reset. These are assertions in the top's RTL, not in the tile. The
RTL dropped its reset-dependent assertions before the second run.

**record.** No row for the tile stands in ``runs/signoff.csv`` yet. It is
written by a run with ``--record``, which was not made here.

Between the runs
----------------

``--only slack,electrical,placement,routing,grid,clocks`` on the rebuilt
tile passed all six checks in 12 minutes (clocks took 9 of them).

Second run
----------

::

   SIGNOFF FAIL ppe_tile (not signed off): 26 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every check passed but ``record``. The antenna check is not applicable
because ASAP7 has no antenna rules.

==============================  ==============  ==============
Figure                          First run       Second run
==============================  ==============  ==============
Setup, func SS                  +64.6 ps        +39.5 ps
Setup, shift SS                 -304.8 ps       +7.1 ps
Hold, func FF                   +5.3 ps         +5.7 ps
Hold, shift FF                  -10.0 ps        +5.7 ps
Hold, func SS                   +21.7 ps        +20.1 ps
Clock latency (SS mean)         202.1 ps        201.9 ps
Clock skew                      19.8 ps         18.4 ps
Port register skew              14.0 ps         12.6 ps
Clock slew at TT                24.6 ps         24.6 ps
Router markers                  0               0
DRC markers (beyond stock)      0               0
Placed cells                    28,824          28,847
Cell area                       4,655.7 um2     4,682.6 um2
Power at TT                     27.08 mW        27.09 mW
Static drop                     0.392%          0.396% (limit 0.4%)
==============================  ==============  ==============

The ``scan_en`` repair cost 25 ps of the functional setup slack at SS and
27 um2 of area.

Open items
----------

The static drop, 2.77 mV at TT, is 0.004% under the limit, four times what
the plan expected of the tile. The drop is spread evenly across each strap
pitch, so most of it lies in the single-cut via stacks from the rails up to
M5 and in the rails, not in the straps. Halving the M5 strap pitch to 2.7
um would roughly halve it, at the cost of via stacks on M3 and M4, where
the global route is tightest. It was not tried.

The deck ran on 36 of the die's 126 windows of 10 um (its default draw).
Flat timing with the top, the shift simulation through the chains and the
other checks of the project's own were not run here.

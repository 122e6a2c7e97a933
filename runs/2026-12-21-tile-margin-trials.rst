Tile shift and hold margin trials
=================================

The release tile signs off with +14.4 ps of shift setup at SS and +5.8 ps of
hold at FF, below the +22.7 ps and +6.2 ps of the tile before the closure
work. Six changes to the tile flow were built, each in a build folder of
its own from the first stage that it changed (``make tile-gds``, about 3
minutes at 4 to 6 threads), and judged on the flow's own final reports on the extracted routes.
None was taken into the flow, and the release tile stands.

Causes
------

The shift margin is set by ``scan_en`` into the test enable of the clock
gates. In the release sign-off report the path is::

    4.6500    4.8696 ^ input external delay
    0.0188    4.8884 ^ scan_en (in)
    0.0253    4.9137 ^ load_slew1994/Y (BUFx6f_ASAP7_75t_SL)
    0.0177    4.9314 v rebuffer2298/Y (INVx8_ASAP7_75t_SL)
    0.0294    4.9609 ^ rebuffer2299/Y (INVx8_ASAP7_75t_SL)
    0.0126    4.9735 ^ g_stage[1].u_stage.u_gate_r4.u_icg/SE (ICGx5p33DC_ASAP7_75t_L)
    ...
    0.0016    5.1055 ^ g_stage[1].u_stage.u_gate_r4.u_icg/CLK
   -0.0906    4.9879   library setup time
              0.0144   slack (MET)

The gate is clocked 114 ps ahead of the reference register, its setup time is
90 ps, and the farthest gates lie about 180 um of wire from the port at the
north edge of the entry column. The microcode stores' SE pins follow at
+16.0 ps: their branch carries about 106 ps of hold cells at SS, which the
40 ps input hold budget asks for at FF.

The flow reads this path 8.6 ps better than sign-off (+23.0 ps), because its
repairs see ``scan_en`` without the driving cell of the shift constraints
(18.8 ps at the port). They aim 10 ps inside the budget to cover that.

The worst hold path at FF, ``r0_header[182]`` into ``r1_header[182]`` (+5.8
ps), crosses from one clock gate's group to the next, whose registers are
clocked 22 ps later at FF.

Trials
------

=============================================  ========  ========  =======  ==========
Build                                          Setup     Setup     Hold FF  Hold cells
                                               func SS   scan SS
=============================================  ========  ========  =======  ==========
release flow                                   +55.7     +23.0     +7.6     1,600
A: ``scan_en``'s driving cell in the repairs   +35.8     +0.9      +8.0     \-
B: as A, with a skew bound of 15 ps            -14.1     -47.1     +8.0     \-
C: as A, with a hold margin of 10 ps           +35.0     -3.8      +10.1    1,968
D: hold margin of 10 ps in both repairs        +41.4     +6.9      +10.0    1,977
E: hold margin of 10 ps in the ECO only        +46.6     +11.1     +9.5     1,944
F: a ``scan_en`` branch for each gate's group  -43.8     -78.9     +8.2     1,678
=============================================  ========  ========  =======  ==========

Figures are in ps from the final stage's reports (``13_final`` and
``13_final_scan``); hold cells are those the repairs named, counted in the
final DEF. The counts of A and B were not kept.

* A: with the driving cell, the repairs isolate the clock gates' branch
  behind a chain of six inverters (``rebuffer2311`` to ``rebuffer2929``,
  about 100 ps), and the shift margin falls to +0.9 ps.
* B: the tree builder, bounded at 15 ps of skew, adds delay to the early
  branches, and setup fails in both modes.
* F: one buffer on ``scan_en`` for the registers of each clock gate, so that
  each branch would be padded for its own group's clock arrival. The repairs
  drove the 28 branch buffers through a chain of ``BUFx12f`` load buffers,
  and the tree stage began at -444.6 ps of shift setup and left -139.6 ps;
  functional setup then failed too.
* C, D and E: a higher hold margin pads the ``scan_en`` branch of the
  registers further, which takes 12 to 27 ps from the shift margin and 9 to
  21 ps from functional setup, for 2 to 2.5 ps of hold and about 350 more
  hold cells.

Result
------

On this floorplan the shift margin and the hold margin at FF trade against
each other on the same ``scan_en`` branch, and no setting of the repairs
raised one without taking more from the other. Both meet their limits. The
repairs cannot build a ``scan_en`` tree to branches placed by the script
(trial F), so the remaining step at the cause is a ``scan_en`` tree drawn
whole by the script, with placed repeaters to the far clock gates and to
each group's branch, kept from the repairs. It was built afterwards and
taken into the flow (record 2026-12-21-tile-scan-enable-tree). Trials A to
F changed no committed file.

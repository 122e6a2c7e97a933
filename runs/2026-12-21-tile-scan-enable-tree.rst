Tile scan_en tree
=================

The six trials of record 2026-12-21-tile-margin-trials left the tile's shift
setup at +14.4 ps and its hold at FF at +5.8 ps in sign-off, below the
+22.7 and +6.2 ps of the tile before the closure work, and named one step at
the cause untried: a ``scan_en`` tree drawn by the flow and kept from the
repairs. This run built it.

Cause
-----

In the release tile the port drove the clock gates' branch buffer and the
registers' tree directly, 10.3 fF and long wires, so sign-off, which gives
the port the driving cell of the shift constraints, read 18.8 ps at the
port alone. The gates' branch buffer then drove all 28 gates from the
north edge of the entry column, up to 180 um away. The repairs rebuilt that
branch as they saw fit, and every attempt to steer them (trials A to F)
moved margin from one side to the other.

Change
------

``flow/tile/place.tcl`` splits ``scan_en`` at the port into two buffers, a
``BUFx16f`` for the clock gates and a ``BUFx12f`` for the other 8,170 loads,
and keeps the port net and the gates' buffer from the repairs. The driver
outside now sees two small pins, and sign-off reads 8.0 ps at the port on
both branches. The registers' branch is still built and padded by the
repairs, which the 40 ps input hold budget needs.

``flow/tile/cts.tcl`` draws the gates' branch after the tree is built. The
tree builder moves the gates towards their registers, the exit gate by
45 um, so a branch drawn at placement ends in the wrong place. The gates
beyond 70% of the farthest one's distance from the port (r2 to r4 and the
exit register's) get a ``BUFx16f`` halfway along the way down the entry
column and along the strip, and the others one in their middle. The
repeaters and their nets are kept from the repairs.

``flow/tile/eco.tcl`` repairs functional setup with ``scan_en`` held low
before the repair that sees the shift paths. Without it the shift paths led
the ECO's repair, which stopped at one of them, and functional setup ended
at +34.8 ps.

The ECO's hold step frees the buffers on input nets after its repair, the
gates' port buffer among them, though its nets stay kept. No repair follows
it today; a later stage that repairs again must keep that buffer too.

Builds
------

Each build ran ``make tile-gds THREADS=4`` in a folder of its own from the
first stage that it changed. Figures are the flow's final reports on the
extracted routes (``13_final`` and ``13_final_scan``), in ps.

=========================================================  ========  ========  =======  =======  ==========
Build                                                      Setup     Setup     Hold FF  Hold SS  Hold cells
                                                           func SS   scan SS
=========================================================  ========  ========  =======  =======  ==========
release flow                                               +55.7     +23.0     +7.6     +27.3    1,600
1: branch drawn at placement, gates moved, wide rule       +49.8     -16.0     +8.1     +27.1    1,872
2: buffers at the port, gates' repeaters after the tree    +34.8     +25.4     +8.1     +26.3    1,540
3: as 2, functional repair first in the ECO (taken)        +52.5     +25.4     +8.1     +26.3    1,540
=========================================================  ========  ========  =======  =======  ==========

Hold cells here are the cells that the repairs named, counted in the final
DEF. What failed:

* Build 1. Moving the gates beforehand to where the tree builder puts them
  changed the tree and cost functional setup. The wide rule
  (``create_ndr``, ``assign_ndr``) was accepted, but the router drew every
  wire of it at the default width and dropped its spacing (DRT-9973), so it
  is not used. With seven groups of gates on the branch's root net, its wire
  reached 33 fF and about 45 ps. Re-routing scratch copies of the branch
  gave +27 ps for two groups and +14 to +24 ps for three or four, so the
  flow uses two.
* Build 2. With the port buffered, the registers' SE paths looked short to
  the repair on the global routes, which downsized 835 cells for area and
  took functional setup from +40.9 to +28.1 ps; the ECO then stopped at a
  shift path ("gained less than they cost").

Sign-off
--------

A slack group run of sign-off on build 3 (``--only slack``, an ``--out`` of
its own) read +22.4 ps of shift setup and +7.2 ps of hold at FF, so the
change was taken into the flow (``20f0802``). The tile was rebuilt from it
in the working checkout to the same final DEF as build 3 (MD5
``f0e1edc3...``), and its whole sign-off run, with the lock compared and
``--record`` (build/signoff/ppe_tile, 24 minutes at 7 jobs), gave::

    PASS  slack        30 of 30 items passed, 141 s
    PASS  ir           2 of 2 items passed, 1429 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The worst shift path now ends at a register's SE pin, not at a clock gate.
The registers' branch carries the hold cells of the input budget::

    4.6500    4.8705 v input external delay
    0.0080    4.8784 v scan_en (in)
    0.0198    4.8982 v scan_en_registers1842/Y (BUFx12f_ASAP7_75t_SL)
    0.0335    4.9317 v hold2574/Y (HB1xp67_ASAP7_75t_L)
    0.0245    4.9562 v hold4070/Y (BUFx2_ASAP7_75t_L)
    0.0195    4.9757 v load_slew2228/Y (BUFx6f_ASAP7_75t_SL)
    0.0267    5.0023 v rebuffer4123/Y (BUFx6f_ASAP7_75t_SL)
    0.0911    5.0935 v hold2554/Y (HB4xp67_ASAP7_75t_L)
   -0.0454    5.1160   library setup time
              0.0224   slack (MET)

=======================================  ==================  ==================
Figure (tile, sign-off)                  Before              After
=======================================  ==================  ==================
Setup, func, SS                          +63.7 ps            +53.4 ps
Setup, shift, SS                         +14.4 ps            +22.4 ps
Hold, FF / SS                            +5.8 / +26.5 ps     +7.2 / +25.4 ps
Worst hold path at FF                    ``r0_header[182]``  ``r3_header[561]``
                                         into ``r1_``        into ``r4_``
Hold cells (``scripts/hold_cells.tcl``)  1,605               1,546
Inputs / scan hops / across groups       1,350 / 4 / 251     1,361 / 27 / 158
Routed cells, taps and fill aside        26,183              25,765
Cell area                                4,522.2 um2         4,498.0 um2
SLVT share of the routed cells           3.6%                2.5%
Power at the workload (clock)            26.73 mW (4.53)     26.73 mW (4.54)
Drop VDD / VSS                           0.189 / 0.190%      0.182 / 0.181%
Mean clock arrival SS / TT / FF          181.3 / 136.3 /     180.5 / 135.6 /
(timing views)                           110.3 ps            109.7 ps
=======================================  ==================  ==================

The functional margin fell by 10.3 ps. The worst functional path is
``hdr_in_data[289]`` into ``r0_header[289]``, an input under its budget,
which the ECO's functional repair left at the margin it aims for. It is
still 10 ps above the +43.4 ps of the tile before the closure work.

What the change does not meet
-----------------------------

The shift margin is +22.4 ps against the +22.7 ps of the tile before the
closure work, 0.3 ps short. Its limit is now the registers' branch, whose
hold cells serve the 40 ps input hold budget at FF; more shift margin there
costs hold margin, as trials C to E showed. Every other tile margin is at or
above the tile before the closure work.

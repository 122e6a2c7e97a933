Tile hold padding on the extracted routes
=========================================

With the scan stitch by clock gate (record 2026-12-20-tile-hold-classes) the
tile needed 2,570 hold cells, but its sign-off setup margins fell to +25.5 ps
(functional) and +9.4 ps (shift) at SS, and flat setup to +28.4 ps. This run
found the cause in the hold repair itself and moved the padding to an ECO on
the extracted, routed tile. The tile now has 1,605 hold cells and signs off
with +63.7 ps functional and +14.4 ps shift setup at SS.

Cause
-----

The worst functional path, ``hdr_in_data[467]`` into ``r0_header[467]``, read
20.1 ps of setup at SS and 42.7 ps of hold at FF after extraction, where the
margin asks for 8 ps. At SS, 34.7 ps of surplus hold costs about 60 ps of
setup. Three things put it there:

* The repair on the global routes found 38 endpoints under the 8 ps margin,
  yet resized 522 cells and inserted 472 hold cells. The router's hold repair
  also pads endpoints that meet the margin by a few ps, unless told to pad
  only those that miss it.
* Several of those resizes turned a port buffer into ``HB1xp67``, a weak hold
  cell, on a 35 um wire. On the global routes that path read 29.5 ps of
  hold, after extraction 42.7 ps.
* The hold repair after the tree had padded the same inputs once already,
  with the same surplus, on placement's estimate.

The shift margin was set by ``scan_en`` into the test enable of the clock
gates. The gates are clocked about 110 ps ahead of the registers and their
SE setup is about 85 ps, so they need ``scan_en`` early, while the 8,170 SE
pins of the registers on the same net are padded for the 40 ps input hold
budget.

Change
------

* ``flow/tile/place.tcl`` gives the 28 clock gates a ``scan_en`` branch of
  their own, a buffer on the port's net that drives only their SE pins, put
  in before the first repair so that both branches get trees of their own.
* ``flow/tile/groute.tcl`` repairs only setup on the global routes.
* A new ECO stage (``flow/tile/extract.tcl``, ``flow/tile/eco.tcl``) extracts
  the routed tile in a session of its own and repairs it at SS and FF on
  those parasitics: slew and capacitance, setup with a 50 ps margin
  (``TILE_ECO_SETUP_MARGIN``), then hold with the 8 ps margin and the 643
  port buffers kept from resizing. Only new and resized cells move, and only
  the nets whose pins changed are routed again.
* Both hold repairs pad only the endpoints that miss the margin (the
  router's option, ``ROUTER_HOLD_ARGS`` in ``tools/tools.mk``).

Trials
------

Each trial was built from synthesis in a build folder of its own
(``make tile-gds``, about 2 minutes at 7 threads). The figures are the flow's
own final reports on extracted parasitics, with ``scan_en`` held at 0 and free
(the shift budget at the functional period); two trials were also run
through the sign-off command's slack group.

=========================================  ========  ========  =======  ===============
Build                                      Setup     Setup     Hold FF  Sign-off setup
                                           func SS   scan SS            func / shift SS
=========================================  ========  ========  =======  ===============
stitch by gate (layouts of ``86d62ae``)    +20.1     +10.6     +6.0     +25.5 / +9.4
ECO on extracted wires, no gate branch     +28.1     +9.8      +8.7
gate branch and ECO                        +37.5     +28.9     +9.8
and port buffers kept in the ECO           +40.6     +28.6     +8.0
and only misses padded in the ECO          +45.3     +9.2      +8.1     +52.7 / +4.4
and only misses padded after the tree too  +55.7     +23.0     +7.6     +63.7 / +14.4
=========================================  ========  ========  =======  ===============

The gate branch alone moved the shift margin from +9.8 to +28.9 ps. With
padding only of misses in the ECO but the surplus still laid after the tree,
the ECO's 40 new hold cells sat in the ``scan_en`` tree ahead of microcode
store SE pins, which then set the shift margin at +9.2 ps. With both repairs
padding only misses, the tree stage adds 1,504 hold cells and the ECO 72.
The last row is the committed flow.

Result
------

The committed flow rebuilt the tile to the same DEF at 8 threads as the trial
at 7. The whole sign-off run of the tile, with the lock compared and
``--record`` (build/signoff/ppe_tile):

::

    PASS  slack        30 of 30 items passed, 195 s
    PASS  drc          3 of 3 items passed, 1243 s
    PASS  gatesim      20 of 20 items passed, 1924 s
    PASS  power        3 of 3 items passed, 2085 s
    PASS  ir           2 of 2 items passed, 2178 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The run took 36 minutes at 8 jobs. Its figures: setup +63.7 ps (functional)
and +14.4 ps (shift) at SS, hold +5.8 ps at FF and +26.5 ps at SS, mean clock
arrival 203 / 150 / 119 ps at SS / TT / FF with 19.5 ps of skew, drop 0.189%
(VDD) and 0.190% (VSS), 0 router markers and no judged DRC marker.

=======================================  ==================  ==================
Figure                                   Stitch by gate      Hold on the
                                         (``86d62ae``)       extracted routes
=======================================  ==================  ==================
Setup, func, SS (sign-off)               +25.5 ps            +63.7 ps
Setup, shift, SS (sign-off)              +9.4 ps             +14.4 ps
Hold, FF (sign-off)                      +6.3 ps             +5.8 ps
Hold cells (added + resized)             2,570 (2,037 +      1,605 (1,600 + 5)
                                         533)
Tile inputs / scan hops / across         1,946 / 47 / 577    1,350 / 4 / 251
clock groups
Hold cell area                           \-                  149.8 um2
Routed cells, taps and fill aside        26,440              26,183
Cell area (sign-off)                     4,533.5 um2         4,522.2 um2
Power at the workload (clock)            26.85 mW (4.64)     26.73 mW (4.53)
Worst drop, VDD / VSS (sign-off)         0.224 / 0.190%      0.189 / 0.190%
Flat setup SS / hold FF                  +28.4 / +8.8 ps     +55.7 / +7.6 ps
=======================================  ==================  ==================

The hold cells were counted with ``scripts/hold_cells.tcl`` on the final
stage with the tile's SPEF. The input class holds 644 D pins, 1,060 SE pins
and the eight first SI pins. Flat timing (``make flat-timing``) puts the worst
setup path inside tile 1, ``r3_field_a[2]`` into ``r4_result[31]`` of the ALU,
and the worst hold path inside tile 5, ``r0_header[182]`` into
``r1_header[182]``.

What the change does not meet
-----------------------------

Against the tile before the new stitch (+43.4 ps functional, +22.7 ps shift,
+6.2 ps hold), the functional margin is better, but the shift margin is
+14.4 ps and hold at FF +5.8 ps, both below it. The shift margin is now
shared by the clock gates' branch and the microcode stores' SE pins, which
the router reads 8 ps better than the sign-off command. The hold margin is
what padding only the misses leaves after sign-off's extraction, which reads
hold about 2 ps below the router's. Neither was pursued further in this run.

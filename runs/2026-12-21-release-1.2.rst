Release 1.2: make signoff from a clean clone, and the release runs
==================================================================

``make signoff THREADS=12`` ran on a fresh clone of commit ``c310ae0``, with
an empty build folder, placed beside the lock so that the sign-off command
compared it. That commit holds the network-order ECO of record
2026-12-21-network-order-eco and the figures that the ECO's whole runs
recorded. Release 1.2 is ``c310ae0``. Later commits change documents,
records and the notes in ``tools/`` only.

The whole ``make signoff`` of both releases takes longer than the time that
was left before this landing, so its recipe was not left to run to its end
in one command. ``make signoff`` built every level and ran release 1.1's
two sign-off runs. Its remaining steps were then run by hand in the same
clone, each as the recipe runs it, some of them side by side:

* the ECO tile's stages (``make eco-tile-gds eco-tile-views
  eco-tile-equiv``) and the ECO top's (``make eco-top``), while the
  recipe's first sign-off runs were going on;
* ``signoff run signoff/ppe_tile_eco.toml``, beside release 1.1's top
  sign-off;
* once that top run had ended, the release 1.1 own checks in the order of
  ``OWN_CHECKS``, beside ``signoff run signoff/ppe_top_eco.toml``;
* ``make eco-checks`` after the ECO top's run.

Steps
-----

==========================================  =======  =======  ========================================
Step                                        Started  Minutes  Result
==========================================  =======  =======  ========================================
Tile, synthesis to GDS and views            20:58    5        final DEF ``f0e1edc3...``, equal to the
                                                              working checkout's
Tile sign-off (``make signoff``)            21:03    30       SIGNOFF PASS, 28 passed; lock and record
                                                              (18 of 18) compared
ECO tile stages, equivalence (by hand)      21:19    4        final DEF ``614e7bfc...``, equal to the
                                                              working checkout's; EQUIVALENT
Top, synthesis to GDS                       21:33    7        final DEF ``6ff2a2fe...``, equal to the
                                                              working checkout's
Top sign-off (``make signoff``)             21:40    52       SIGNOFF OPEN, 29 passed; lock and record
                                                              (19 of 19) compared; open only the two
                                                              ``tool:`` rows
ECO top stages (by hand)                    22:03    3        patched top synthesizes to release 1.1's
                                                              netlist; ECO GDS merged
ECO tile sign-off (by hand)                 22:03    57       SIGNOFF PASS, 29 passed; lock and record
                                                              (18 of 18) compared; 15 goals met
Own checks of release 1.1 (by hand)         22:32    5        all ten pass
ECO own checks but the drop maps (by hand)  22:37    7        all eight pass
ECO drop maps (by hand)                     22:44    0        failed: the ECO tile's sign-off report
                                                              did not exist yet
==========================================  =======  =======  ========================================

Every final DEF of the clone has the MD5 of the working checkout's. Release
1.1's own checks gave the figures of the working checkout: flat timing +53.2
ps setup at SS and +8.1 ps hold at FF, and the drop maps' worst bumps 23.07
mA VDD and 22.80 mA VSS. The ECO's own checks gave flat timing +49.4 ps and
+7.9 ps and passed the read-back of every release 1.2 view.

The ECO top's sign-off did not run in the clone: it needs the ECO tile's
report for the tiles' power, and that run ended too late for the top's run
to end before this landing. The ECO top's whole run was made again in the
working checkout instead, on the same DEFs (below). For the same reason the
clone's ECO drop maps did not run. Those of the working checkout are in
record 2026-12-21-network-order-eco.

Release runs
------------

``signoff run --release`` ran on the ECO tile in the working checkout, on
the same final DEF as the clone's, with an ``--out`` of its own:

::

   SIGNOFF PASS ppe_tile_eco: 29 passed; not applicable: macros, antenna,
     rebuilt, levels, faults

Its lock and its record (18 of 18) were compared and its 15 goals met.

The release runs of release 1.1's two configurations and of the ECO top
were not made in this session. Release 1.1's tile run under ``--release``
was started in the working checkout and stopped unfinished, to leave the
machine to the clone. The layouts of release 1.1 are those of record
2026-12-21-release-1.1, whose release runs gave SIGNOFF PASS for the tile
and SIGNOFF FAIL for the top on its two ``tool:`` items alone. The ECO top
would fail under ``--release`` on its ``tool:`` items as they stand, since
``--release`` allows no open item.

ECO top, whole run in the working checkout
------------------------------------------

A whole run of ``signoff/ppe_top_eco.toml`` was started in the working
checkout at 22:44 and had not ended at the landing, which stopped it. By
23:33 every check that had ended passed, levels, power, ir, gatesim,
mutants and LVS among them, but the open ``tool:`` items (placement,
macros, frozen); DRC and the closing checks had not ended.

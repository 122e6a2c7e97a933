Release runs of every configuration
===================================

``signoff run --release`` ran on each of the four configurations in the
working checkout beside the lock, on layouts rebuilt from an empty build
folder at commit ``926309a``. Their final DEFs are those of releases 1.1 and
1.2 (tile ``f0e1edc3...``, top ``6ff2a2fe...``, ECO tile ``614e7bfc...``;
the ECO top is a copy of the top). Under ``--release`` nothing may stay
open, so a configuration with a ``tool:`` row in ``signoff/pending`` fails
on it.

=================  =======  =============================================  =========
Configuration      Minutes  Verdict                                        Record
=================  =======  =============================================  =========
``ppe_tile``       22       SIGNOFF PASS, 28 passed                        18 of 18
``ppe_top``        36       SIGNOFF FAIL, 29 passed; failed placement and  19 of 19
                            macros, the two ``tool:`` rows
``ppe_tile_eco``   20       SIGNOFF PASS, 29 passed, goals 15 of 15        18 of 18
``ppe_top_eco``    32       SIGNOFF FAIL, 28 passed; errors frozen and     19 of 19
                            goals, failed placement and macros, the
                            ``tool:`` rows alone
=================  =======  =============================================  =========

::

   SIGNOFF PASS ppe_tile: 28 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults
   SIGNOFF FAIL ppe_top (not signed off): 29 passed; failed: placement,
     macros; not applicable: frozen, antenna, faults
   SIGNOFF PASS ppe_tile_eco: 29 passed; not applicable: macros, antenna,
     rebuilt, levels, faults

Two first attempts failed because the working checkout had not built
every file that the configurations name, and were run again once it had.
The tile's first run ended in ``drc`` and ``lvs`` with "there is no file
build/ppe_tile/final.gds" (26 passed), since only the netlists had been
built; ``make tile-gds`` came next. The ECO tile's first run ended in
``size``, ``equiv``, ``gatesim`` and ``record`` with "there is no file
build/eco/ppe_tile_synth/1_synth.v" (25 passed), the patched RTL's
synthesis, which ``make eco-tile-equiv`` builds and proves equal to the
ECO netlist (EQUIVALENT, scan_en low). ``make signoff`` builds both.

The ECO top's release run was made last, in the clean clone of ``33edbea``
of record 2026-12-22-make-signoff once its ``make signoff`` had ended, on
the same DEFs and with an ``--out`` of its own, since one sign-off run of a
top fits the machine at a time. It failed on its ``tool:`` rows alone:

::

   SIGNOFF FAIL ppe_top_eco (not signed off): 28 passed; failed: frozen,
     placement, macros, goals; not applicable: antenna, faults

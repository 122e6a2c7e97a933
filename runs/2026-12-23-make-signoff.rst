make signoff with the bench of the interface guide's encodings
==============================================================

``make signoff THREADS=10`` ran to its end on a fresh clone of commit
``9fbc3f2`` (the bench with its own encodings and keys of all 44 bits,
record 2026-12-23-bench-own-encodings), with an empty build folder, beside
the lock. It ended with exit 0 in 150 minutes (11:58 to 14:28). ``.ci/run``
ran beside it in the first 20.5 minutes on another fresh clone of the same
commit with an empty HOME and passed (``ci: all passed``). The run took
about twice as long as the 77 minutes of record 2026-12-22-make-signoff;
the timings of the log were not broken down further.

Results
-------

=================  ==========================================  =======
Step               Result                                      Record
=================  ==========================================  =======
Tile to GDS        final DEF ``f0e1edc3...``                   \-
``ppe_tile``       SIGNOFF PASS, 28 passed; bench 13 of 13,    18 of 18
                   gate simulation 20 of 20
Top to GDS         final DEF ``6ff2a2fe...``                   \-
``ppe_top``        SIGNOFF OPEN, 29 passed; open placement     19 of 19
                   and macros (``tool:`` rows)
Own checks, 1.1    all pass                                    \-
``ppe_tile_eco``   SIGNOFF PASS, 29 passed; goals 15 of 15;    18 of 18
                   final DEF ``614e7bfc...``
``ppe_top_eco``    SIGNOFF OPEN, 28 passed; open frozen,       19 of 19
                   placement, macros and goals (``tool:``
                   rows); ``TOP FROZEN: PASS``
Own checks, 1.2    all pass                                    \-
=================  ==========================================  =======

The bench's runs passed on the RTL and, in the gate simulation, on the
synthesized and routed netlists of every level, ``config_all`` with its
wide keys among them. The DEFs are those of releases 1.1 and 1.2, since no
RTL, constraint or layout script changed. The lines of the sign-off
command:

::

   SIGNOFF PASS ppe_tile: 28 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults
   SIGNOFF OPEN ppe_top (not signed off): 29 passed; open: placement,
     macros; not applicable: frozen, antenna, faults
   SIGNOFF PASS ppe_tile_eco: 29 passed; not applicable: macros, antenna,
     rebuilt, levels, faults
   SIGNOFF OPEN ppe_top_eco (not signed off): 28 passed; open: frozen,
     placement, macros, goals; not applicable: antenna, faults

The open items are the ``tool:`` rows of ``signoff/pending``, run again
here with sign-off 1.6d, and fail as before. The two mutants of lookup
engine 2 still survive at both tops.

===============================  ================  ================
Flat timing, worst slack (ps)    Release 1.1       Release 1.2
===============================  ================  ================
func setup SS                    53.2              49.4
func hold FF                     8.1               7.9
Worst bump at 1.25 x, VDD / VSS  23.07 / 22.80 mA  23.13 / 22.90 mA
===============================  ================  ================

Not run: ``signoff run --release`` on this commit. The tops would fail it
on their open ``tool:`` rows, as in record 2026-12-22-release-runs.

The sign-off command's open items, tried again
==============================================

The open items of ``signoff/pending`` that name the sign-off command as
their cause were run again with sign-off 1.6d, on the layouts rebuilt from
an empty build folder at commit ``926309a`` (top final DEF
``6ff2a2fe...``, the same as releases 1.1 and 1.2).

``signoff run signoff/ppe_top.toml --only placement,macros -j 2``::

   OPEN  placement    3 of 4 items passed, 20 s
         fail legal: check_placement: padding (8): g_column[0].u_tile,
         g_column[1].u_tile and 6 more
   OPEN  macros       10 of 11 items passed, 237 s
         fail overlap: 78830 overlaps: g_column[0].u_lookup.u_ram.u_macro
         and g_column[0].u_tile at (50.016, 0), ...
   SIGNOFF PARTIAL ppe_top (not signed off): 0 passed; open: placement, macros

``signoff run signoff/ppe_top_eco.toml --only frozen,goals``::

   frozen  run  error  frozen.start is the final layout itself
   SIGNOFF FAIL ppe_top_eco (not signed off): 0 passed; failed: goals; open: frozen

The command still reads the tile's bounding box rather than its L, and
still refuses a frozen start equal to the final layout, so the five
``tool:`` rows stay as they are, with ``make top-outline-final`` and ``make
eco-top-frozen`` standing in. The goals failed in the second run only
because ``--only`` left out the slack checks that give their figures; whole
runs judge them.

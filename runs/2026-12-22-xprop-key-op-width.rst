Four-state check: the tile watcher saw one bit of key_op
========================================================

The four-state check watches ``key_op`` at every tile through a module
bound to ``ppe_tile``, so that the same check runs on the RTL and on the
routed netlists. The watcher declared its port one bit wide, so the bind
kept ``key_op[0]`` alone and ``$isunknown`` never saw ``key_op[1]``, the bit
that tells a table write or read from a lookup or nothing. The port now
takes its width from the package (``$bits(KEY_NONE)``, two bits).

Every other signal that the project's own simulations watch was read for
the same fault. The latency check reads its registers by hierarchical
reference at their full width (valid bits one bit, ``key_op`` and the
engine's ``op_q`` two bits into two-bit variables). The scan check and the
bench drive and watch only the top's or the tile's ports, from variables of
the ports' widths. No other narrowing was found.

Runs
----

``tests/xprop/run.sh`` in scratch copies of commit ``a5021a1``, with the
watcher as it was (old) and widened (new). The seeded fault gave
``key_op[1]`` no reset in ``rtl/ppe_tile.sv``
(``key_op[1] <= key_valid & (key_kind[1] ^ key_kind[0]) & table_addressed``,
``key_op[0]`` unchanged). The netlist probe tied the D input of the
``key_op[1]`` flip-flop of the routed tile netlist to X. Neither copy is
committed.

=========================================  ===========================  ==============================
Case                                       Watcher old                  Watcher new
=========================================  ===========================  ==============================
RTL as it is                               XPROP PASS                   XPROP PASS
RTL, ``key_op[1]`` without reset           XPROP PASS                   fails at edge 7, eight tiles
Routed tile netlist, ``key_op[1]`` D at X  fails at edge 119 (reads)    fails at edge 7, eight tiles
=========================================  ===========================  ==============================

::

   XPROP FAIL edge 7: key_op of ppe_xprop_tb.dut.g_column[0].u_tile.u_xprop_watch is unknown
   ...
   FATAL: tests/xprop/ppe_xprop_tb.sv:167: 8 failures

With the netlist probe the old watcher failed only because the unknown
bit later spoiled the two table read responses (edge 119); a lost reset
alone, as in the RTL case, passed it.

The widened check then passed in the working checkout on the RTL
(``make xprop``), on both routed netlists of release 1.1 (``make
xprop-netlist``) and on the ECO tile netlist with the top netlist of
release 1.2 (``make eco-xprop-netlist``), each ``XPROP PASS`` with four read
responses correct. Those netlists were rebuilt from an empty build folder
to the final DEFs of the releases (tile ``f0e1edc3...``, top
``6ff2a2fe...``, ECO tile ``614e7bfc...``).

Not done: a seeded lost reset in a netlist. The netlist probe above ties
the bit to X for good rather than leaving only its reset out.

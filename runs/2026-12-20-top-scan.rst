Top scan swap, stitch and early sign-off
========================================

The top's own flip-flops became scan flip-flops and joined the eight chains
behind the tiles, and the placed layout went through the early sign-off.

What was run
------------

``flow/top/scan_swap.tcl`` (stage 3_scan, after the floorplan) rebuilds each
``DFFHQNx*`` as the ``SDFHx*`` of the same drive under the same name, in the
same fence, with SE on ``scan_en``. It swapped 6,844 flops and leaves only
the synchronizer's two ``DFFASRHQNx1`` flops, so no chain can end on a
synchronizer stage.

``flow/top/stitch.tcl`` (stage 8_stitch, after global placement) starts
chain ``k`` at tile 7's ``scan_out[k]``, through a buffer at that pin
(repair cannot buffer from a pin of the tile, which has no timing view),
and ends it at the port ``scan_out[k]`` through a buffer beside the last
flop. The RTL already runs ``scan_in[k]`` through tiles 0 to 7. The top's
flops are shared out as follows:

- chain ``k`` takes engine ``k`` and the d3 register of column ``k``,
- chain 0 also takes the ingress, d1, d2_west and the ingress d3,
- the egress, d2_east and the egress d3 are shared out in bands of height,
  so that the chains come out about equal, with at least 32 egress flops at
  the end of every chain.

Every chain must end in the egress, because ``scan_out`` has an output
delay of 355 ps in the functional mode as well. The first stitch let chain
0 end at d2_west (x = 324 um), 976 um from its port, and the path from it
missed by 527 ps before repair.

Each part is ordered west to east in columns of 2 um, up and down in turn.
The stage writes ``build/ppe_top/scan_chains.txt``, and the placed stage
walks every chain from ``scan_in`` to ``scan_out`` through the tiles' scan
pins and the buffers and inverters that repair added
(``reports/scan_walk.txt``), and fails unless every scan flop is on one
chain.

Results
-------

=====  ==========  =========  ===========  ===================================
Chain  Top flops   Inverted   Length (um)  First and last top flop
=====  ==========  =========  ===========  ===================================
0      1,107       yes        4,103        ``u_reset_d1``, ``u_egress.out_data[4]``
1      819         yes        3,207        d3 of column 1, ``out_data[69]``
2      819         yes        2,929        d3 of column 2, ``out_data[164]``
3      819         yes        2,590        d3 of column 3, ``out_data[222]``
4      819         yes        2,290        d3 of column 4, ``out_data[300]``
5      819         yes        1,970        d3 of column 5, ``out_data[334]``
6      819         yes        1,776        d3 of column 6, ``out_data[513]``
7      823         yes        2,126        d3 of column 7, ``out_data[450]``
=====  ==========  =========  ===========  ===================================

The length counts the top's part from tile 7's pin, most of it the hop west
to column ``k`` and back east to the egress. Inversion counts the top's part
alone. The walk found all 6,844 scan flops on the chains.

``scan_en`` drives 6,844 SE pins and 37 clock-gate test enables through a
tree of 635 buffers. Two faults showed in the shift mode before it held:

- Timing repair in the functional mode, where ``scan_en`` is constant,
  shrank the tree, and ``scan_en`` reached the flops at 4.8 ns of 5 ns. The
  tree is now kept from timing repair with ``set_dont_touch``.
- Design repair buffers no wire that starts at an input port under case
  analysis, so the wire from the ``scan_en`` pin to the middle of the die
  was left with 7.2 ns of slew. The tree now starts in a buffer at the pin,
  and repair runs with ``-case_ports``.

At placement in the shift mode (5 ns), ``scan_en`` arrives at 2.3 ns, the
worst slack is +2,577 ps, and no slew or capacitance limit is broken. The
functional mode meets at +200.5 ps (record 2026-12-20-top-placement-timing).

Early sign-off
--------------

``make top-early`` ran ``signoff run signoff/ppe_top.toml --early`` on
``build/ppe_top/9_placed.def``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 30 s
   PASS  exceptions   3 of 3 items passed, 91 s
   PASS  sdc          20 of 20 items passed, 99 s
   PASS  constrained  12 of 12 items passed, 103 s
   SIGNOFF PARTIAL ppe_top (not signed off): 5 passed

Nothing failed. The tile has no Liberty yet, so its paths were not judged.

Not run
-------

No chain was simulated, and sign-off's structure and crossing checks, which
judge chain ends, do not run in an early run. Hold in the shift mode, which
needs the clock tree, was not checked. The scan inputs of the tiles and the
hop from tile 7 into column ``k`` (up to 1,100 um) are not timed while the
tile has no timing view.

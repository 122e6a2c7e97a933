Tile clock tree and hold repair
===============================

The clock tree of the placed tile (``make tile-cts``) was built two ways on
the same placement, and the hold margin was chosen from the number of hold
cells that each margin cost. Clock wires were priced as M5 (``set_wire_rc
-clock -layer M5``), the tree's skew was bounded at 30 ps, and timing was
repaired at SS and FF in one session after the constraints were read again
behind the tree.

Tree from the port or from the gated nets
-----------------------------------------

The tile holds 28 clock gates (five header groups and eight microcode words
per stage, the exit register and the key register). Their leaf nets drive
64 to 689 flip-flops each. Given the gated nets as roots of their own trees, the router built 29
trees of 1 to 3 ps skew each but did not balance them against each other:
their latencies ran from 84 ps (the key register's gate) to 156 ps (the
gate of ``r4``), and the registers lay 198 ps apart. Built from the port,
the tree runs through the gates to all 8,170 registers and balances the
gated leaf nets with the free ones.

=========================  ================  ================
Figure                     Gated nets as     From the port
                           roots
=========================  ================  ================
Trees                      29                1
Skew of each tree          1 to 3 ps         13.3 ps
Registers apart, by the    198 ps            48.2 ps
timer, derates included
=========================  ================  ================

The flow builds the tree from the port. The 48 ps includes the 5% early and
late derates on about 220 ps of tree. The clock gates are clocked about 110
ps ahead of the registers, which costs the enable paths setup slack but no
failure. The router's messages are in ``tools/logs/ppe_tile_route.txt``.

Hold margin
-----------

Every input carries a -40 ps hold budget at FF, counted from the registers'
mean arrival, and the scan paths run flop to flop with no logic. Before
repair 652 input endpoints missed hold at FF by up to 71 ps, and about 6,000
register endpoints were within 15 ps of it. The kit's hold buffers (HB1 to
HB4) are freed for the hold repair only.

==============  ============  ============  ==============  ===========
Hold margin     Endpoints     Hold cells    Area            Hold at FF
==============  ============  ============  ==============  ===========
15 ps           6,636         4,982 (cap)   +8.3%           +10.2 ps, misses left
8 ps            3,182         4,298         +6.7%           +8.0 ps
==============  ============  ============  ==============  ===========

At 15 ps the repair stopped at its buffer limit with misses left.
The flow keeps 8 ps, which leaves the 4 to 6 ps by which flat timing at the
top reads hold inside a block worse than the block alone.

Result after the tree (placement wires)
---------------------------------------

==============================  ==============  ==============
Figure                          SS              FF
==============================  ==============  ==============
Setup WNS / TNS                 +53.3 / 0 ps    +181.9 / 0 ps
Hold WNS                        +23.1 ps        +8.0 ps
Register latency, early-late    195 - 243 ps    113 - 147 ps
Skew with derates               48.0 ps         34.2 ps
Cell area                       4,666 um2
==============================  ==============  ==============

Each stage of the tile flow takes under ten seconds on 8 threads (tree 2.6
s, repairs 5 s).

Not run
-------

The shift mode was not timed in this run. The sign-off run that followed
found that the ``scan_en`` tree was never timed (see
``2026-12-20-tile-signoff``).

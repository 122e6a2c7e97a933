Glandon-PPE specification
=========================

Glandon-PPE is the header-processing pipeline of a router network processor.
The chip carries four of them, one for each 800 Gb/s port group. Each takes one
576-bit header per cycle from the parser, runs it through 16 microcoded stages
and eight table lookups, and hands it to the traffic manager at 1.125 GHz,
which is 1.125 Gpps and line rate for 800 Gb/s at frames of 70 bytes and up.
It is built in ASAP7 as eight identical hardened tiles (``ppe_tile``) in one
row and a top level (``ppe_top``) that holds the ingress, the egress, the eight
lookup engines and their SRAMs.

The behaviour at the ports, the stream word, the instruction and the
configuration packets are given in the interface guide.
This page gives the structure behind them: the pipeline, the lookup engine,
reset, clocking, scan, the floorplan, the power grid and the timing budgets.
The processing model follows the packet processing unit of "IP Router for
Next-Generation Network" (section 2.1.2): a unit works on a packet only while
the packet passes through its registers, so the work available is set by the
number of register steps, and the throughput does not depend on the program.

Partitions
----------

==================  ===========  ===========================================
Module              Level        Content
==================  ===========  ===========================================
``ppe_top``         top          ingress, eight tiles, eight engines, egress,
                                 reset synchronizer and distribution
``ppe_tile``        hardened     ``STAGES_PER_TILE`` stages, key flops,
                                 result input flops, exit register
``ppe_stage``       in tile      five register steps c0 to c4
``ppe_lookup``      top          hash, SRAM access, two-tag compare
``ppe_lookup_ram``  top          wrapper of the kit macro ``fakeram_256x128``
``ppe_clock_gate``  both         wrapper of the kit's integrated clock gate
``ppe_reset_sync``  top          two-flop reset synchronizer
==================  ===========  ===========================================

``STAGES_PER_TILE`` is set in the package ``ppe_pkg`` and is never overridden
at an instance. The eight tiles are one netlist, so no tile knows its position.
This is why configuration packets address their target relatively (see the
interface guide, section Configuration packets).

Pipeline
--------

One stage is five register steps. Each step's valid bit is on the free-running
clock with a synchronous reset. Its data bits sit behind a clock gate that the
incoming valid enables, so an idle slot never reloads a header.

=====  ==================================================================
Step   Work done on the header held in the step's register
=====  ==================================================================
c0     The profile selects one of eight microcode words. A configuration
       packet has its stage count decremented, and a microcode write or read
       that addresses this stage is carried out.
c1     Two extractors take 32-bit fields A and B at byte offsets.
c2     In the last stage of a tile, the key flops are loaded from A, B and
       the metadata.
c3     The ALU combines A with the second operand. In the first stage of a
       tile the lookup result is an operand, and a table read response is
       written into the response field.
c4     The write-back inserts the 32-bit result at a byte offset or writes
       the metadata word.
=====  ==================================================================

The last stage of a tile also has the exit register, which decrements the
table count of a configuration packet and drives ``hdr_out_*``. A header is
therefore held five cycles in a stage and six in the last stage of a tile,
which is the limit of six. With two stages per tile a header spends 11 cycles
in a tile. Configuration packets pass c1 to c4 unchanged.

The microcode store of a stage is eight 64-bit words in flip-flops, without
reset. Each word sits behind its own clock gate, enabled by a configuration
write to that word. The word that c0 selects travels with the header, so a
write and a use of the same word in consecutive slots need no bypass.

Lookup handoff
~~~~~~~~~~~~~~

The key flop of tile ``i`` is loaded at the end of c2 of its last stage (time
t0). The header reaches the first stage of tile ``i+1`` at t0+3 and its c3
step at t0+6. The lookup engine therefore has exactly six register steps from
the key flop to the result flop of tile ``i+1``:

======  ======================================  ====================
Edge    Register                                Place
======  ======================================  ====================
t0      key flop                                tile ``i``, notch edge
t0+1    engine key register                     engine
t0+2    SRAM address capture (hash applied)     SRAM
t0+3    read-data register                      engine
t0+4    compare register (both tags)            engine
t0+5    result register                         notch, east end
t0+6    result input register                   tile ``i+1``, west edge
======  ======================================  ====================

That is within the limit of seven cycles from a key leaving one tile to its
result entering the next. With one stage per tile there is no spare step. With
two stages per tile the first stage holds a header five cycles, so one step is
held in reserve: the first stage can take a sixth step before c3 and the
engine a seventh, which meets the limit exactly. The reserve is for a path that
the SRAM or the notch wiring cannot close, and it is not used now.

A table write or read uses the slot of the packet that carries it. The SRAM
writes at the address-capture edge, one cycle before the next slot's address
is captured, so a lookup or read in the next slot sees the new bucket without
a bypass. Lookup 7 follows tile 7. The egress holds the header in three
alignment registers to meet lookup 7's result, merges it, and registers the
word at the output.

Ingress and egress
~~~~~~~~~~~~~~~~~~

The ingress is one register next to the west pins. The egress is three
alignment registers and the output register next to the east pins. Every top
port is registered with no logic between the pin and the flip-flop.

Reset
-----

``rst_n`` is asynchronous at the top. It enters a two-flop synchronizer at the
west end with asynchronous assertion and synchronous release, and is then
distributed as a registered synchronous reset along the north margin: one
register at the west end, two registers each covering half the strip, and one
register for each unit (ingress, egress, and each tile column, which feeds the
tile and its engine). Each unit registers the reset once more itself. Every
unit, including the tile's own input flop, is therefore the same number of
register steps from the synchronizer, and all leave reset on the same edge.
The resulting edges are given in the interface guide, section Reset.

Reset clears every valid bit, ``key_op`` and ``res_valid``, and with them every
pending lookup and SRAM access. It does not clear the microcode stores or the
SRAMs. The data bits of the header registers are not reset, since a valid bit
qualifies each of them.

Clocking
--------

There is one clock, ``clk``, at 889 ps in functional mode and 5 ns in scan
shift. Clock gates are instances of ``ppe_clock_gate``, whose test enable is
``scan_en``. Every flip-flop with a reset stays on the free-running clock, so
that reset always acts and an idle cycle never repeats a header.

The top's clock is distributed by a designed spine, and the tree builder
makes only the local trees below its taps.

``clk`` enters at the middle of the north edge (x = 645 um, on M5), above
the midpoint of the tile row. Entered at the west edge, as in the first
layouts, the tree had 15 to 23 levels, 823 ps of mean arrival at the port
registers at SS and 512 ps at FF, and 2,892 hold misses before repair, most
of them 5% variation on the deep branches (record 2026-12-20-top-clock-tree).

The spine runs in the north margin above the tiles. It is a binary tree
whose branch points sit halfway between the columns they feed, so every
column tap is the same wire length (525 um) and the same number of buffers
from the pin:

=======  =================================  ==============
Level    Buffers at x (um)                  Wire to next
=======  =================================  ==============
root     645                                150 um each way
trunk    495, 795                           150 um
L1       345, 945                           150 um each way
L2       195, 495, 795, 1095                75 um each way
tap      120 + 150 k (k = 0 to 7)           to its loads
=======  =================================  ==============

Every spine buffer is an LVT ``BUFx12``, and no wire between two of them is
longer than 150 um (``TOP_SPINE_SEGMENT``). With repeaters every 75 um the
taps came 60 ps later at SS, since a buffer costs more than the wire it
saves at that length. The spine nets are routed on M4 to M7 like the rest
of the clock, and the cells are kept from every later repair.

Each column tap drives the tile's ``clk`` pin and the column's engine. Two
more taps beside taps 0 and 7, fed from the same L2 branch, drive the
ingress and the egress, so that their long wires to the ends do not load
the tiles' taps. The reset synchronizer, the reset registers and every other
top register join the local tree of the nearest engine, ingress or egress.

A tile's registers see its pin plus the tile's own insertion (186 ps at SS,
141 ps at TT and 115 ps at FF, read from its timing views). The engines,
ingress and egress get local trees, made by the tree builder from a driver
at the centre of their loads: first the trees behind the clock gates, then
the tree from the driver to the gates and the ungated registers, which the
tree builder balances against the time behind the gates. The trees use LVT
``BUFx4``, ``BUFx8`` and ``BUFx12`` only. Left free, the tree builder sized
its leaf drivers up to SLVT and LVT ``BUFx12f`` and ``BUFx16f``, which cost
a fifth more clock power.

Each member of a column (the tile pin, the engine, the ingress or egress) is
then given a delay chain of LVT ``BUFx4`` next to its load, so that it meets
the latest member of any column without a chain, at both corners, plus a
designed offset. Every column is aimed at that one base. Aimed at a base of
their own, the columns followed their slowest local trees and came out up
to 27 ps apart at SS, which moved the reference of the port budgets with
them (record 2026-12-21-top-column-alignment).

============  =============  ==============================================
Member        Offset at SS   Reason
============  =============  ==============================================
tile          0              the reference of its column
engine        -25 ps         the tile's keys reach the engine after the
                             tile's own insertion and clock-to-output, and
                             the engine's results have 60 ps of hold to
                             spare into the next tile
ingress       -55 ps         the input budget counts from a reference
                             register, and its hold check gets no credit for
                             the common clock path, so an ingress clocked
                             with the others needs about 50 ps of padding on
                             every bit at FF; the lead stops short of the
                             5% of the period that a port register may lie
                             off the mean of all registers
egress        -30 ps         the egress's own tree comes about 30 ps late at
                             the global route
============  =============  ==============================================

The offsets are scaled to the other corners as the tile's insertion scales.
The chains are set at the stage that builds the tree, first on placement's
estimate and then on the global routes, because placement's estimate of the
long clock wires was up to 40 ps off the routes at SS. A chain buffer adds
about 29 ps at SS and 16 ps at FF, so a member lands within about 15 ps of
its aim.

Each SRAM is clocked from its engine's local tree three stages above its
leaves (``TOP_SRAM_CLOCK_LEVELS``), because its inputs need 50 ps of hold
and its read path and inputs have setup to spare.

Hold is repaired once, on the global routes. Repaired after the tree on
placement's estimate as well, it took about 3,000 cells that the routes
showed to be mostly needless.

The common point of two registers in one column is the column's tap, of
columns 0 and 1, 2 and 3, 4 and 5, or 6 and 7 the L2 point, of columns 1
and 2 or 5 and 6 the L1 point, and of columns 3 and 4 the root. The
tile-to-tile paths are timed flat across the hierarchy at both corners
(see Timing budgets), which covers the variation on these branches.

The top's I/O delays count from the mean clock arrival of all its registers,
which the register nearest it stands for (see Timing budgets). The
neighbours must clock their own port registers at that arrival. The
integration notes give its value at each corner.

Scan
----

Every flip-flop except the reset synchronizer is a scan flip-flop of the kit,
swapped in after synthesis and stitched after global placement. The tile
stitches each clock gate's flip-flops together, walking the gates from west
to east, because a scan hop between two gates' trees shares only the trunk
and needed a hold cell on 2,081 of 3,035 such hops (record
2026-12-20-tile-hold-classes). The tile's clock gates take ``scan_en`` on a
branch of their own. They are clocked about 110 ps ahead of the registers and
their test enable needs about 90 ps of setup, while the registers' SE pins
are padded for the 40 ps input hold budget, so one net could not serve both.
Two buffers at the port split ``scan_en`` into the gates' branch and the
registers' branch, so that the driver outside sees two small pins. The
gates' branch is drawn once the clock tree is built, because the tree
builder moves the gates towards their registers by up to 45 um: one
repeater halfway to the far gates (r2 to r4 and the exit register) and one
in the middle of the others, both kept from the repairs (record
2026-12-21-tile-scan-enable-tree).
Each tile has eight chains, and every chain ``k`` at the top passes tiles 0
to 7 in order. The top's own flip-flops are shared so that no chain crosses
the strip twice: chains 0 to 3 run from their ports through their own
column's engine and reset register into tile 0 (chain 0 also carries the
ingress and the west reset registers), and chains 4 to 7 run behind tile 7
through their own columns from east to west. Every chain ends in a share of
the egress next to the east pins, since ``scan_out`` leaves at the east edge.
A hop from tile 7 back to the west end (about 1,100 um) missed setup in the
functional mode, which times the scan inputs too. No chain ends on a
synchronizer stage, and the two synchronizer flip-flops are on no chain.

Floorplan
---------

The top is a strip 100 um tall, with the ingress at the west edge and the
egress at the east. Supply enters only at package bumps on a 50 um pitch, in
rows that alternate VDD and VSS, so two bump rows cross the strip (VDD at 25 um,
VSS at 75 um). With rows alternating, any whole number of pitches repeats the
bump pattern, so the tile step is a whole number of pitches and all eight
instances see the same bumps. The tiles stand in one row at a step of 150 um
(three pitches), separated by channels of 10 um that hold wiring only. A north
margin of about 10 um carries the clock, reset and scan-enable spines.

The tile is an L in a 140 x 89.91 um bounding box. Its north-east corner, 105
x 45.63 um, is cut away for the top's lookup SRAM, its halo and its engine. Data
flows west to east: the first stage fills the full-height entry column and the
start of the 44.28 um lower strip, and the last stage fills the lower strip under
the notch and registers the window at the narrow exit edge. The outline and
the tile's cell area are derived from trial synthesis in the runs records.

The requirements ask for a tile about twice as long as it is wide. The L is
1.56:1, because a 2:1 L of the same area needs a 169 um step, which is not a
whole number of bump pitches, and the neighbouring steps give 140 x 70 um
(67% utilization, above the 52% start) or 190 x 90 um (38%, which wastes a
quarter of the strip). The floorplan check reports the aspect ratio beside
the utilization.

==============  ===============================  =====================================
Tile pins       Edge                             Reason
==============  ===============================  =====================================
``hdr_in_*``    west, lower part                 same heights as the previous exit edge
``hdr_out_*``   east (the narrow exit end)       next tile's entry
``key_*``       south edge of the notch          engine below the SRAM
``res_*``       west, upper part                 previous tile's notch and result flops
``clk``,        north edge of the entry column   spines in the north margin
``rst_n``,
``scan_en``
``scan_in``     west                             chain order tile 0 to tile 7
``scan_out``    east
==============  ===============================  =====================================

The SRAM (84 x 16.72 um) lies with its long side along the strip and its pin
edge facing south to the engine, in the band between the SRAM and the tile.
Upright it would need an 88 um tall notch. The engine's result register sits at
the notch's east end, across the channel from the next tile's result pins.

The tile's notch is a placement blockage and a routing obstruction inside the
tile. At the top the tile's outline is the L, not its bounding box, so that
the placer can use the notch. How this is stated to the tools, and how the
SRAM's pins are reached, was settled by the trials recorded in runs/.

Routing layers: tile signals M1 to M6, top signals M1 to M7, M8 and M9 power
only.

Power grid
----------

The grid is designed from the bump array and described in the power grid
guide, with the bump map and the drop budget. The static
drop limit of 3% per rail at 1.25 times peak power is shared between the
levels, because their drops add: 0.5% for the tile and 2.5% for the top, that
is 0.4% and 2.0% at the workload's own power, since static drop is linear in
the load current. Each SRAM counts 8 mW.

Timing budgets
--------------

``clk`` is 889 ps at the slow corner (0.63 V, 100 C) with 5% on-chip
variation as early and late derates, 27 ps setup and 8 ps hold uncertainty.
Hold is signed off at the slow and fast corners, and scan shift at 5 ns.

=============  ==========================  ====================================
Interface      Budget                      Reference
=============  ==========================  ====================================
``in_*``       input delay 0 to 400 ps     mean clock arrival of all the top's
                                           registers
``out_*``      output delay 0 to 355 ps    mean clock arrival of all the top's
                                           registers
tile ports     see the tile constraints    mean clock arrival of all the
                                           tile's registers
=============  ==========================  ====================================

In the constraints the register nearest that mean stands for it. The parser
and the traffic manager clock their port registers at the top's arrival
(integration notes, Clocking of the neighbours).

Paths between tiles run flop to flop through one 10 um channel, so they have
the whole cycle for setup and are short for hold. The tile's budgets split
that cycle: each side keeps 350 ps inside the tile (clock-to-output or setup,
the port buffer, the wire to the edge and any hold delay cells, with the
tile's own uncertainty and derates), so each port's external delay is 889 -
350 = 539 ps. That leaves 189 ps between the two tiles for the channel wire,
the skew between their trees and the variation on the top's clock branches.

A tile cannot be repaired from the top, because the channels hold wiring
only. Every input of the tile therefore carries a fast-corner hold budget: its
minimum input delay is -40 ps, which covers about 25 ps of skew between
neighbouring tiles plus 5% variation on the top's branches, and the tile meets
it with its own delay cells. Outputs have a minimum output delay of 0.

The tile's hold cells are placed in two steps. After the clock tree, on
placement's estimate, only the endpoints that miss the hold margin are
padded. The rest is padded by an ECO on the extracted, routed tile, which
keeps the port buffers as they are. When the padding was set on the global
routes instead, a port buffer turned into a weak hold cell on its long wire
was estimated about 13 ps short, and the input paths lost up to 35 ps of
setup to padding that the extraction did not need (record
2026-12-21-tile-hold-eco).

The top pads hold on its global routes with a 7 ps margin and again in an
ECO on its extracted routes with 14 ps. Unlike the tile, it pads every
endpoint near the margin, not only those under it. Its short paths, such as
an engine's result register into the egress's output register through one
gate, time 3 to 6 ps faster in sign-off than in the router. With only the
misses padded, sign-off read between +8.8 and +11.0 ps of hold at FF, and
+12.3 ps as it is (record 2026-12-21-top-hold-repairs); the current layouts
read +12.6 ps (record 2026-12-21-top-column-alignment).

=====================  ===========  ===========  ===========
Tile port              Max delay    Min delay    Mode
=====================  ===========  ===========  ===========
every input            539 ps       -40 ps       ``func``
every output           539 ps       0            ``func``
every input            4,650 ps     -40 ps       ``shift``
every output           4,650 ps     0            ``shift``
=====================  ===========  ===========  ===========

Every budget counts from the mean clock arrival of all the tile's registers,
which the register nearest it stands for.

The SLVT share is at most 32% of cells.

Size
----

The plan estimates 22,000 cells for a tile with two stages and 16,000 for the
top. A stage holds five header steps of 577 bits and 512 microcode flops, so
a two-stage tile holds about 8,300 flip-flops. Trial synthesis at the slow
corner gave 21,458 cells and 8,170 flip-flops with two stages per tile and
11,585 cells with one, so ``STAGES_PER_TILE`` is 2, the nearer to 22,000.

The top synthesizes to about 14,700 cells with the tiles and SRAMs as macros.
It is below the estimate of 16,000 because the engines are lean (about 1,100
cells each: the key, read-data, compare and result registers and the hash)
and the SRAM input hold buffers, estimated at 2,000 to 3,000 cells, come only
with the clock tree. The counts and their runs are in runs/.

The tile's outline follows from the synthesized area with scan flip-flops,
4,047 um2. At the 52% starting utilization that needs an L of 7,782 um2. The
width is 140 um (the 150 um step less the 10 um channel) and the height 333
rows of 0.27 um (89.91 um), so the notch is 105 x 45.63 um and the lower
strip 44.28 um tall, which gives 51.9%.

RTL freeze
----------

The RTL is frozen from the commit that added this section. The first full
pass of both levels to GDS and sign-off called for no change to it. From now
on an RTL change needs a reason from a report, a review finding or a failing
test, named in its commit message.

The frozen outlines are:

=========  ==========================================  ==========================
Level      Outline                                     Area
=========  ==========================================  ==========================
tile       L in a 140 x 89.91 um box, north-east       12,587 um2 box, 7,796 um2
           corner of 105 x 45.63 um cut away           L, 51.9% starting
                                                       utilization
top        1,300 x 100 um strip, tiles at x = 50.016   130,000 um2
           + 150 k um, y = 0
=========  ==========================================  ==========================

Network byte order
------------------

Release 1.2 adds the codes 13 to 15 (NADD, NSUB, NLT), which read fields A and
B with the first byte most significant and write a field back the same way
(interface guide, section Instruction word). The parser and the traffic
manager carry the header's first byte in window byte 0, so a field that a
header holds in network order reaches the stage with its bytes in the reverse
order of significance. Codes 0 to 12 then add, subtract and compare its
bytes in the wrong order, and no single instruction can undo that. The change was made after RTL freeze, as an ECO on the routed tile of
release 1.1, so its logic goes where that layout has slack and no register is
added.

=====  ==============================================================
Step   Network-order logic
=====  ==============================================================
c2     For codes 13 to 15, A is byte-swapped into ``r3_field_a``, and
       field B into ``r3_operand_early`` when it is the second operand.
       The immediate and the lookup result are not swapped. The code is
       mapped to ADD, SUB or LT into ``r3_operation``, so the ALU is
       unchanged. A field write-back also sets ``r3_write_meta``.
c3     Unchanged. Both write-back flags pass to r4.
c4     With both flags set, the insert takes R byte-swapped and the
       metadata is not written. With ``r4_write_meta`` alone the
       metadata write is as before, with R as a number.
=====  ==============================================================

In release 1.1 the two write-back flags are never set together, so that pair
marks a field write-back in network order, and the flag needs no register of
its own. The ALU's step is left alone because it holds the tile's critical
path. On the routed tile of release 1.1 at SS, the ALU's result registers
had 53.2 ps of setup slack, the registers that c2 loads 558 ps or more, and
the window bits that c4 drives 269.7 ps or more (run record
2026-12-21-network-order-eco). The lookup key is formed from the r2 fields, as
before, and a configuration packet never sets a write-back flag, so neither
can meet the new logic.

Verification
------------

The reference model (``tb/ppe_model.sv``) was written from this specification
and the interface guide before the RTL. It processes each header through every
stage and table before the next one, which is exact because the pipeline never
stalls or reorders. The self-checking testbench (``tb/ppe_tb.sv``) compares
every egress header with the model, bit for bit where the bits are defined,
and checks the exact latency. Its runs are listed in the README.

The model and the testbench take every encoding that the ports show (field
positions, packet kinds, operation codes, operand and write-back codes, the
entry layout and the hash) from their own package, ``tb/ppe_interface_pkg.sv``,
typed from the interface guide. They never import ``ppe_pkg``, because a
wrong value there would then change the RTL and its model alike and no
header could show it.

Tile through placement
======================

The tile went from the synthesized netlist through floorplan, scan swap,
taps, pins, grid, global placement, scan stitch and legalization with the
committed flow (``make tile-place``), and was timed at SS with placement
wires, ideal clocks, 5% OCV and 27 ps of setup uncertainty. Every stage
saves a database under ``build/ppe_tile``.

Result
------

=======================  ==========================================
Figure                   Value
=======================  ==========================================
Outline                  140 x 90 um, notch 105 x 40 um (L of 8,390 um2)
Starting utilization     48.2% with scan flops (bounding box 1.56:1)
Placed utilization       51.0% (taps, port buffers and repair in)
Placed cells             23,478 and 1,207 taps and end caps
Scan flops               8,170 on 8 chains of 1,021 or 1,022
WNS / TNS at SS          +103.9 ps / 0 ps (target: no worse than -44 ps)
SLVT share               0.3% (62 cells; limit 32%)
Equivalence              equivalent, with ``scan_en`` held at 0
=======================  ==========================================

Placement added 644 input and 715 output buffers, one at every port that
switches, and repair put 418 buffers on 137 nets, among them the tree of
``scan_en``, which the functional constraints hold constant and which the
flow frees while it repairs.

The worst path runs from the header's kind bit in ``r2`` of the last stage
to ``key_data[127]``:

::

   g_stage[1].u_stage.r2_header[513]/QN (SDFHx1)       66.8   66.8 v
   _29190_/Y (INVx2)          fanout 13                 30.7  296.3 ^
   rebuffer426/Y (BUFx2)      fanout 32                 75.6  371.9 ^
   fanout1925/Y (BUFx2)       fanout 31                 99.6  471.6 ^
   rebuffer427/Y (BUFx2)      fanout 19                 84.7  556.3 ^
   fanout1940/Y (BUFx2)       fanout 30                 96.1  652.4 ^
   key_data[127]/D            arrival 721.8, required 825.6, slack 103.9

The key operation is decoded from the kind, target and table count in c2
and then selects all 138 key flops in the same cycle, so about 360 ps of the
path is the fan-out tree. It meets with room now. If routing and the clock
tree take that room, decoding the key operation one step earlier in the RTL
(a registered lookup, write and read select carried in ``r2``) leaves only
the fan-out in c2. The next group is the ALU in c3 (``r3_use_lookup`` to
``r4_result``, slack +110 ps), where the operand select fans out to 32 bits
in the same way.

An earlier build of the same flow, before the port budgets were counted
from the registers' clock in synthesis, had the ALU path as the worst at
+67 ps and put 114 cells more in SLVT.

Scan
----

=====  =====  ========  ==============
Chain  Flops  Inverted  Length (um)
=====  =====  ========  ==============
0      1,021  yes       1,169
1      1,021  yes       1,201
2      1,021  yes       1,190
3      1,022  no        1,219
4      1,021  yes       1,228
5      1,021  yes       1,246
6      1,021  yes       1,271
7      1,022  no        1,468
=====  =====  ========  ==============

Each chain takes a band of equal share of the tile's height at every x, so
it runs from ``scan_in[k]`` on the west edge to ``scan_out[k]`` on the east
edge. A chain of an odd number of flops inverts, because the scan flop has
only QN.

Runtimes
--------

On 8 threads, from a clean build: synthesis 5 s, the eight layout stages
25 s, the check after placement 3 s, the floorplan and scan check 2 s
(``make tile-ci``: 31 s in all). The equivalence check took 9 to 16 s. The
early sign-off run on the placed DEF took 2.5 minutes.

Early sign-off
--------------

``signoff run signoff/ppe_tile.toml --early build/ppe_tile/9_placed.def``
passed lock, placement (taps), exceptions and constrained, and failed
``sdc``: the configuration has no ``[[timing.port]]`` entry, and the clock
port had no driving cell. The SDC now drives ``clk`` with the same buffer as
the other inputs. A draft configuration in the build folder with the port
entries below gave SIGNOFF PARTIAL with all five groups passing:

::

   [[timing.port]]
   name = "*"
   modes = ["func"]
   input_ns = [-0.040, 0.539]
   output_ns = [0.0, 0.539]
   driver = "BUFx4_ASAP7_75t_L"
   load_ff = 4.0

   [[timing.port]]
   name = "*"
   modes = ["shift"]
   input_ns = [-0.040, 4.650]
   output_ns = [0.0, 4.650]
   driver = "BUFx4_ASAP7_75t_L"
   load_ff = 4.0

Not run
-------

No clock tree, hold repair, routing or extraction was run, so hold, the
input hold padding and the timing after the tree are not known yet. The fast
corner was not timed. Power at TT is in the trial synthesis record.

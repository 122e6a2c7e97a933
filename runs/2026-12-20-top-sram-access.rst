Lookup SRAM pin access in the notch
===================================

The lookup SRAM must lie with its 84 um side along the strip and its pin edge
facing south to the engine. The kit's view of ``fakeram_256x128`` is 16.72 x
84 um with every signal pin on the west edge, so that placement needs R90.
This trial routed one notch with the kit's view at R90 and then with the
project's own abstract at R0.

What was run
------------

One notch of 110 x 45 um held the SRAM at the north edge, a scratch engine of
about the lookup engine's size below it (1,234 cells, 557 flops, 204 um2 of
cells: key register, hash, read-data, compare and result registers, written
only for this trial because ``rtl/ppe_lookup.sv`` did not exist yet), rows cut
5 um south of the macro, M1/M2 follow-pins, M5 and M6 straps at 5.4 um, M7 at
5.4 um and a macro grid. Key pins came from the south edge, results left on the
east edge. The router then ran global and detailed routing at 4 threads, and
every marker in its report was matched against the SRAM's 267 signal nets.

The R90 view was placed with its south-edge pins on the M4 track grid, once
with the pins on M5 tracks in x and once on M3 tracks (no x lies on both). The
macro placer refuses to snap a right-angle rotation (MPL-0036), so the
location was set by hand.

Results
-------

=====================  ==========  ============  =========================
Case                   Markers     On SRAM nets  Kind
=====================  ==========  ============  =========================
Kit view, R90, M5 x    602         602           267 Short, 200 spacing,
                                                 67 corner, 67 end of line
Kit view, R90, M3 x    442         442           267 Short, 175 spacing
Own abstract, R0       0           0             none
=====================  ==========  ============  =========================

With the kit's view every one of the 267 pins has a short on M4. The pin is a
24 nm square on the macro's south edge, and any via onto it puts M4 into the
macro's full M4 obstruction. The spacing markers are between the pin's M4
and the supply stripes, which turn vertical at R90 and stand 0.36 um from
each pin::

   violation type: Short
       srcs: net:clk inst:u_ram
       bbox = (13.3650, 27.0240) - (13.4490, 27.0480) on Layer M4

The router gives up after four rounds ("violations at obstructions, pins or
supply wires do not move").

Decision
--------

The kit's view is not used at R90. The notch uses the project's own abstract
of the same memory, written by ``flow/platform/sram_abstract.py`` into
``build/platform/fakeram_256x128.lef``: 84 x 16.72 um at R0, the kit's macro
name, pin names and directions, signal pins on M5 on the south edge (0.24 um
step, bits 0 to 63 of read and write data interleaved to the west, control in
the middle, bits 64 to 127 to the east), M4 supply stripes as in the kit's
view turned east to west, and M1 to M4 obstructed. The pins leave 14 channels
free on a 6 um period for the macro grid's M5 straps. The macro's footprint
and orientation in the notch are the planned ones, so the tile outline and
the die height do not change.

The own abstract routed with no marker, and ``check_power_grid`` found every
VDD and VSS shape connected. The kit's Liberty is kept for timing, so SRAM
timing figures remain estimates from the kit's typical-style model. The
abstract has no GDS, so sign-off must treat the macro as a black box (its LEF,
the kit's Liberty and a model of the project's own).

Not checked
-----------

The engine was a scratch netlist, not ``ppe_lookup``. Hold buffers on the SRAM
inputs, which the real engine will need, were not inserted, so the band's
cell density in this trial (under 15%) is lower than it will be.

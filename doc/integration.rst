Integration notes
=================

This page is for the chip team that places Glandon-PPE between the parser and
the traffic manager. It gives what the block needs from its neighbours and
what it delivers. The port behaviour is in the interface guide, the power
grid and bump map in the power grid guide.

Deliverables
------------

=====================  ====================================================
View                   Source
=====================  ====================================================
GDS of the tile        ``make tile-gds`` (routed tile, kit cells merged)
GDS of the top         ``make top-gds`` (the tiles' own GDS merged, the SRAM
                       abstract as a black box)
LEF                    the tile's abstract with its L outline, written by the
                       tile flow
Liberty                the tile's timing view at SS, TT and FF, each written
                       in a session of its own
Netlists and SPEF      the final netlist and extracted parasitics of each
                       level
SDC                    ``constraints/ppe_top_func.sdc`` and
                       ``constraints/ppe_top_shift.sdc``
=====================  ====================================================

The lookup SRAM is the kit's ``fakeram_256x128``, represented in the layout
by the project's own abstract of the same memory at R0 (84 x 16.72 um, signal
pins on M5 on the south edge). It has no layout view, so the top's GDS holds
it as a black box, and its timing comes from the kit's typical-only view with
a 10% derate. SRAM timing figures are therefore estimates.

Clocking of the neighbours
--------------------------

The top's I/O delays count from the mean clock arrival at its own port
registers, not from the ``clk`` pin. The ingress register sits at the west
edge and the egress output register at the east edge, over a millimetre apart,
and both are balanced with the registers inside the tiles. You must therefore
clock the parser's output registers and the traffic manager's input
registers at the same arrival as these port registers, within the skew that
your budget allows. The mean arrival at the port registers, from the top's
sign-off timing of run ``2026-12-20-top-sram-clock``, is:

=======  ==============  ======================================
Corner   Mean arrival    Largest port register off the mean
=======  ==============  ======================================
SS       823 ps          7.7 ps
TT       627 ps          10.6 ps
FF       512 ps          12.3 ps
=======  ==============  ======================================

=============  ======================================================
Interface      Budget at the block's pins
=============  ======================================================
``in_*``       the parser's data arrives at most 400 ps after the
               mean arrival of ``clk`` at the ingress registers
``out_*``      the traffic manager needs the data at most 355 ps
               before the next mean arrival at its registers
=============  ======================================================

Reset and test
--------------

``rst_n`` is asynchronous and is synchronized at the west end. Headers are
accepted from the sixth rising edge after the synchronizer first samples it
high. ``scan_en`` is held low in functional mode. Scan shift runs at 5 ns
through eight chains, each passing tiles 0 to 7 and then the top's own
flip-flops.

Power
-----

Supply enters only at the package bumps over the strip (VDD row at 25 um,
VSS row at 75 um, on a 50 um pitch). The grid uses M8 and M9 for power only,
and signals of the top stay at or below M7.

Top placement timing
====================

The first top placement (record 2026-12-20-top-placement) missed the slow
corner by 452 ps with ideal clocks. This run found the causes in the paths,
the placement and the fence figures, and closed the placement stage with
5% derates and 27 ps setup uncertainty at a worst slack of +200.5 ps.

Failing paths
-------------

Every failing endpoint was a ``payload_q`` bit of an engine, from its
``data_read_q``, in all eight columns (``report_failing_paths``)::

   register                        slack   buffer  wire  buffers  distance  length
   g_column[3].u_lookup.payload_q  -451.7  1129.2  68.9  29       35.55     141.09
   g_column[7].u_lookup.payload_q  -334.5   989.0  67.2  27       25.72     139.71
   g_column[1].u_lookup.payload_q  -172.6   835.3  64.6  23       35.44     139.74

The select of the 64-bit payload multiplexer fans out to 128 pins. Design
repair buffered it as a chain: each of 26 buffers drove 3 to 7 loads and the
next buffer, with 6 to 9 fF and 0.1 to 0.3 ps of wire per step::

   Fanout  Cap  Slew  Delay   Time
        6  7.7  37.3   35.7  321.8 ^ load_slew601/Y (BUFx3_ASAP7_75t_L)
        5  7.3  35.6   36.7  358.8 ^ load_slew602/Y (BUFx3_ASAP7_75t_L)
       ...
        3  7.4  50.7   45.0 1267.2 ^ load_slew627/Y (BUFx2_ASAP7_75t_L)

So the time went to buffer delays (1,129 ps), not to wire (69 ps). The
distance between the registers was 36 um, and the engine fences were 8%
full. Long wires from the fences were not a cause of any failing path.

The ``rst_n`` path (775 ps through 20 buffers) met its one-cycle bound by
130 ps, but showed the second fault. The synchronizer, d1 and d2_east stood
at x = 686 um inside engine 4's fence, d2_west at 552 um. The floorplan let
cells join a fence through their neighbours, and the named reset registers
were not kept out: through d3 of column 4, its inverter and d2_east, the
chain of joins reached the synchronizer. A second effect showed once that
was fixed: the placer starts the few cells outside every fence (100 of
them, 13 um2) in the middle of the die and stops before they spread, so an
inverter between two synchronizer flops 1.4 um apart stayed at x = 686 um
and its path ran 1,427 um (slack -505 ps).

Trials
------

Each trial placed the committed floorplan again (seed 1) and ran design
repair, then timing repair where the table says so. The last four had the
reset registers fixed and the cells outside the fences pulled to their
pins, as below.

=========================================  =============  ==========  ==============
Trial                                      WNS after      WNS after   Payload select
                                           design repair  timing
                                                          repair
=========================================  =============  ==========  ==============
as committed (set_max_fanout 32)           -452.8         \-          27 buffers
no fanout limit                            -433.1         \-          26 buffers
repair_design -pre_placement               -453.4         \-          26 buffers
repair_timing -setup behind it             -212.0         met         16 inverters
rsz::fully_rebuffer behind repair          -65.6          \-          22 buffers
global_placement -timing_driven            -219.1         \-          rebuffer chains
buffer trees of at most 16 loads, built    -54.4          met         2 levels
before repair_design
=========================================  =============  ==========  ==============

None of the repair settings gave a tree. Timing repair met the clock on the
chains, mostly by sizing and 296 threshold swaps, and left 16 stages on the
select. The trees were built by the flow itself (below).

Changes
-------

- ``flow/top/floorplan.tcl``: named cells outside the fences never join
  one, and nets of up to 256 pins (was 32) count for joining, so that the
  inverters between two wide selects of one engine join its fence. The
  ingress and egress fences stop at the north margin (90.99 um), which the
  reset registers and spines use.
- ``flow/top/place.tcl``: the reset registers are fixed in the margin row
  at the spine height before global placement, the synchronizer at the
  ``rst_n`` pin (0.27 and 1.67 um), d1 at 3.3 um, d2_west and d2_east at the
  middle of each half (324 and 974 um), d3 of the ingress and the egress
  over their units and d3 of each column over the tile's ``rst_n`` pin. After
  placement, each cell outside the fences moves to the middle of the pins it
  connects to, twenty times over.
- ``flow/top/timing.tcl`` (new stage): every signal net with more than 16
  loads, clock and constant nets aside, gets a buffer tree built by halving
  its loads across their longer side, with each buffer at its part's middle;
  a port's tree starts in a buffer at the pin. Then design repair with
  ``scan_en`` free (``-case_ports``), legalization, design repair again,
  legalization, ``repair_timing -setup`` with the ``scan_en`` tree under
  ``set_dont_touch``, and legalization. The worst paths go to
  ``reports/setup_paths.txt`` with fanout, capacitance and slew.
- ``flow/ppe_top.mk``: stages 3_scan, 7_place, 8_stitch and 9_placed (the
  scan stages are in 2026-12-20-top-scan), ``top-slvt`` with the SLVT share
  check at 32%.

The d1 to d2_east path is the longest a reset step has to run (970 um).
Before timing repair it missed by 54 ps on design repair's repeaters, and
met by 219 ps after sizing, so the placement that the specification gives
holds at this stage.

Results
-------

``make top-place THREADS=4`` from the floorplan took 1 minute 39 seconds.

=====================================  =====================  =====================
Figure                                 Before (6_placed)      After (9_placed)
=====================================  =====================  =====================
Worst slack, SS, ideal clocks          -451.7 ps              +200.5 ps
TNS                                    -37,545.6 ps           0
Worst path                             ``data_read_q`` to     d2_west to the SI of
                                       ``payload_q[56]``,     ``g_align[1]`` bit 8
                                       column 3, 1,298 ps     (chain 0's hop east)
Worst data path                        as above               ``g_align[3]`` to
                                                              ``out_data[479]``,
                                                              +205.7 ps
Payload select                         -451.7 ps              above +298 ps
``rst_n`` to synchronizer              775 ps                 3 ps
d1 to d2_east                          \-                     +219.1 ps
Cells (taps aside)                     15,531                 16,101
Repair buffers                         775                    794 tree, 210
                                                              repair, 211 timing,
                                                              131 hold
SLVT share                             0.1%                   1.0% (limit 32%)
Global placement overflow              0.088                  0.088
Routing estimate, worst 1% of bins     9.9 times target       6.2 times target
Engine fences                          8.1%                   9.8%
Ingress, egress fences                 3.9%, 13.0%            5.6%, 17.8%
Electrical violations                  none                   none (func and shift)
Outline check                          pass                   pass
``check_power_grid`` VDD, VSS          pass                   pass
=====================================  =====================  =====================

The 131 hold buffers were put in by timing repair (``RSZ-0032``) on
ingress data inputs, which miss hold by 1.6 ps with ideal clocks and an
input delay of 0.

Open points
-----------

- Legalization moves some cells outside the fences by up to 218 um toward
  the west, also from free sites in the margin, and neither
  ``-use_diamond_legalizer``, ``-max_displacement``, movable reset
  registers nor fences that end on a row edge changed that. The second
  design repair restores the slews. With nets of 32 pins at most counting
  for the fences, an inverter of engine 4's select cone stayed outside and
  was moved 300 um west, which cost that path about 300 ps. Placing the
  cells outside the fences on legal sites before legalization is the next
  step.
- In the functional mode the scan inputs are timed like data inputs,
  because holding ``scan_en`` at 0 does not switch off their checks. The
  hops of the chains (up to 1,100 um, in the next record) then need
  repair in the functional mode too, and the hop from tile 7 into column 0
  will be timed once the tile has a timing view.

Not run
-------

The tile is still the planned abstract without timing, so paths into and
out of the tiles, and the scan hops from tile 7, are not timed. Clock tree,
routing, hold at the fast corner and the drop check were not run.

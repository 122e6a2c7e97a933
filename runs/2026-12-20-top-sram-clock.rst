Top ECO stage, SRAM strap channel and clock tree against the tiles
===================================================================

The top was rebuilt on a new machine, first as it stood (commit
``9cc8547``) and then with the tile of the strap pitch change. This record
covers the ECO stage that closed the last hold and slew misses, the drop at
the SRAMs, the clock tree changes that the SRAM change called for, and the
V6 via spacing that the DRC deck found.

ECO stage
---------

The rebuilt top missed hold by 2.8 ps at three SRAM address pins at FF and
slew on four hold-buffer nets into tile 7, as in the earlier record. A new
stage (``flow/top/eco.tcl``, after ``flow/top/extract.tcl``, which extracts
in a session of its own because extraction drops the router's patches)
repairs slew, setup and hold on the extracted wires, legalizes only new and
resized cells, takes the wires off the nets whose pins changed and routes
them again. On that first layout it added 1,670 hold buffers, rerouted
3,051 nets to 0 markers, and sign-off's slack and electrical checks passed
(setup +25.4 ps at SS, hold +11.0 ps at FF).

SRAM drop
---------

Sign-off's drop check draws each SRAM's current at the SRAM's centre, and
the terminal read 14.9 mV (2.12%) against the top's 2.0% while the cells
around it read about 2 mV. The current files of that run showed the whole
current leaving the abstract's M4 stripes at the two M5 strap channels 3 um
either side of the centre. The SRAM abstract now has one more pin-free
channel at its middle, and the macro grid a strap pair in it.

Clock tree against the tiles
----------------------------

The first two tops built with that channel failed global routing after the
repair, with up to 921% of demand in the channel between tiles 3 and 4::

   [ERROR GRT-0232] Routing congestion too high.

Before the repair the routed clock reached the gated registers of engine 3
up to 150 ps after the engine's other registers (hold -68.2 ps at FF,
``data_read_q`` to ``payload_q``), and the hold buffers for them filled the
channel. After the tree stage the registers had been within 23.5 ps at FF.
The tree had been built and timed with the tiles as covers, whose wires
cross the tiles, while the router must take the clock around them; the
branch that served the east end of engine 3 ran 60 to 80 ps a stage once
routed. The tree is now built and timed with the tiles as blocks, and the
tiles become covers only while cells are legalized.

Hanging each clock gate on its nearest free-running register's parent net
was tried too and did not help, because the registers around the gate were
on the same late branch.

The SRAM inputs need 50 ps of hold, and about 3,400 of the tree stage's
hold buffers served the engines. Each SRAM is now clocked from three tree
levels above its engine's leaf, 24 ps ahead of the engine registers at FF,
which left about 2,200.

=============================  ==========  ==========  ==========  ==========
Top, flow's own figures        Old SRAM    Centre      Centre      Centre
                               abstract,   channel,    channel,    channel,
                               3 levels    covers      blocks      blocks,
                                                                   V6 fix
=============================  ==========  ==========  ==========  ==========
Hold buffers, tree stage       5,040       4,393       6,278       6,278
Hold at FF before route        -36.4 ps    -66.6 ps    +0.4 ps     +0.4 ps
repair
Global route                   passed      failed      passed      passed
Router markers                 0           \-          0           0
Setup at SS, final             +48.9 ps    \-          +33.2 ps    +33.2 ps
Hold at FF, final              +11.2 ps    \-          +12.0 ps    +12.0 ps
Spread of arrival at FF        87.8 ps     \-          49.9 ps     49.9 ps
SRAM terminal drop (sign-off)  2.26%       \-          1.56%       1.71%
V6.S.1-2-3 markers             81          \-          not run     0
=============================  ==========  ==========  ==========  ==========

The first column is the layout of the whole sign-off run below, and the
last the layout of this record's commit.

V6 via spacing
--------------

The whole sign-off run of the first column's layout (42 minutes at 12 jobs)
gave SIGNOFF OPEN with the two tool rows, the SRAM drop and::

   fail rule/V6.S.1-2-3: 81 of 'Min. spacing between V6 : 45nm' at
   (314.64, 85.35) in ppe_top, (314.64, 88.13) in ppe_top, ...

Every marker stood over an SRAM where one of its M5 channel straps lies
under an M7 strap: the SRAM grid stacked a narrow V6 array on the M5 strap
beside the full array that joins the M6 and M7 straps there, and the two
arrays' cuts stood 34 nm apart. The grid stage now takes off the 336 narrow
arrays, each beside a full array on the same straps; both rails still pass
check_power_grid.

The rules that an earlier partial run had listed outside the stock list
(GCUT.AUX.1, M4.W.5 and others) did not appear in sign-off's own count of
the whole run: they came from reading the deck's raw window reports, whose
clipped edges sign-off does not count.

Whole sign-off run
------------------

``signoff run signoff/ppe_top.toml -j 12 --record`` on the last column's
layout (commit ``b562670``, 43 minutes) gave::

   SIGNOFF OPEN ppe_top (not signed off): 28 passed; open: placement, macros

=============================  ====================  =====================
Figure                         First whole run       Last whole run
                               (old SRAM abstract)   (this commit)
=============================  ====================  =====================
Setup at SS, func              +44.4 ps              +36.0 ps
Hold at FF                     +10.4 ps              +11.3 ps
Drop at 1.0 x, VDD / VSS       2.26% / pass          1.71% / 1.00%
DRC deck                       81 V6.S.1-2-3         passes
Power at the workload (TT)     324.9 mW              327.9 mW
Port clock arrival SS/TT/FF    \-                    823 / 627 / 512 ps
Mutants                        29 + 19 of 30 + 20    29 + 19 of 30 + 20
Verdict                        OPEN (4 items)        OPEN (2 tool items)
=============================  ====================  =====================

The worst setup path is the ingress port budget (``in_data[395]`` to its
register), and the worst hold path a scan hop inside engine 4. The two open
items are the placement and macro overlap checks, which take the tile's
bounding box and so report every cell of the notch; ``make
top-outline-check`` on the same layout finds none of 172,603 cells inside a
tile's L.

The project's own checks on these layouts all pass: the four-state check on
both routed netlists, scan shift of the top through all eight chains, flat
timing (setup +37.1 ps at SS, hold +6.9 ps at FF, header hold between tiles
+77.8 ps and result hold +71.8 ps at FF), and the drop maps (worst instance
0.78% VDD and 1.36% VSS at 1.25 times, tile alone 0.31% and 0.36%).

Drop of every instance, from ``make ir-maps`` on the last column's layout
(mV and percent of 0.7 V, at the workload's power and at 1.25 times)::

   Instance                 Rail  Share         1.0x (mV)  1.0x (%)  1.25x (mV)  1.25x (%)  Limit at 1.25x (%)  Result
   ppe_tile alone           VDD   tile          1.75       0.250     2.19        0.312      0.5                 pass
   ppe_top cells and SRAMs  VDD   top           4.95       0.707     6.19        0.884      2.5                 pass
   g_column[0].u_tile       VDD   top           2.61       0.373     3.26        0.466      2.5                 pass
   g_column[0].u_tile       VDD   tile and top  4.02       0.575     5.03        0.719      3.0                 pass
   g_column[1].u_tile       VDD   top           3.03       0.433     3.79        0.541      2.5                 pass
   g_column[1].u_tile       VDD   tile and top  4.34       0.621     5.43        0.776      3.0                 pass
   g_column[2].u_tile       VDD   top           3.04       0.434     3.80        0.543      2.5                 pass
   g_column[2].u_tile       VDD   tile and top  4.36       0.623     5.45        0.779      3.0                 pass
   g_column[3].u_tile       VDD   top           3.04       0.434     3.79        0.542      2.5                 pass
   g_column[3].u_tile       VDD   tile and top  4.38       0.625     5.47        0.781      3.0                 pass
   g_column[4].u_tile       VDD   top           3.02       0.432     3.78        0.540      2.5                 pass
   g_column[4].u_tile       VDD   tile and top  4.36       0.622     5.45        0.778      3.0                 pass
   g_column[5].u_tile       VDD   top           3.03       0.432     3.78        0.540      2.5                 pass
   g_column[5].u_tile       VDD   tile and top  4.34       0.621     5.43        0.776      3.0                 pass
   g_column[6].u_tile       VDD   top           3.04       0.434     3.79        0.542      2.5                 pass
   g_column[6].u_tile       VDD   tile and top  4.36       0.623     5.45        0.778      3.0                 pass
   g_column[7].u_tile       VDD   top           2.99       0.427     3.74        0.534      2.5                 pass
   g_column[7].u_tile       VDD   tile and top  4.34       0.620     5.43        0.775      3.0                 pass
   ppe_tile alone           VSS   tile          2.00       0.285     2.50        0.357      0.5                 pass
   ppe_top cells and SRAMs  VSS   top           4.58       0.654     5.72        0.818      2.5                 pass
   g_column[0].u_tile       VSS   top           6.41       0.916     8.02        1.145      2.5                 pass
   g_column[0].u_tile       VSS   tile and top  7.36       1.051     9.20        1.314      3.0                 pass
   g_column[1].u_tile       VSS   top           6.69       0.955     8.36        1.194      2.5                 pass
   g_column[1].u_tile       VSS   tile and top  7.53       1.075     9.41        1.344      3.0                 pass
   g_column[2].u_tile       VSS   top           6.69       0.956     8.37        1.196      2.5                 pass
   g_column[2].u_tile       VSS   tile and top  7.54       1.077     9.42        1.346      3.0                 pass
   g_column[3].u_tile       VSS   top           6.72       0.960     8.40        1.200      2.5                 pass
   g_column[3].u_tile       VSS   tile and top  7.56       1.080     9.45        1.351      3.0                 pass
   g_column[4].u_tile       VSS   top           6.74       0.963     8.43        1.204      2.5                 pass
   g_column[4].u_tile       VSS   tile and top  7.59       1.085     9.49        1.356      3.0                 pass
   g_column[5].u_tile       VSS   top           6.70       0.957     8.38        1.197      2.5                 pass
   g_column[5].u_tile       VSS   tile and top  7.54       1.077     9.43        1.347      3.0                 pass
   g_column[6].u_tile       VSS   top           6.69       0.956     8.37        1.196      2.5                 pass
   g_column[6].u_tile       VSS   tile and top  7.54       1.077     9.42        1.346      3.0                 pass
   g_column[7].u_tile       VSS   top           6.69       0.956     8.37        1.195      2.5                 pass
   g_column[7].u_tile       VSS   tile and top  7.54       1.077     9.43        1.347      3.0                 pass

Not run
-------

``make signoff`` on a fresh clone of commit ``53f6b59`` was stopped in
its top half. A later whole run on a fresh clone of ``e7392c4`` finished,
and gave the same sign-off figures, flat timing and drop maps as this
record (run ``2026-12-20-make-signoff``).

The two surviving mutants of the top (engine 2's ``address_lookup_q``
stuck at 1, and its reset value stuck at 1) were not answered with a test.
Either holds the engine's result valid high from the third edge after its
own reset register releases, and tile 3 reads it only for data packets and
reads of table 2, whose own results are then correct, so no port shows
them.
